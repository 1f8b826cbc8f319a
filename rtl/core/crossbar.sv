module crossbar
  import c2r_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             fill_half,
  input  chunk_t           chunk [LANES],
  output logic             crossbar_ready,
  output logic             crossbar_idle,
  input  logic             hold,
  output logic             set_done,

  output bank_write_t      bank_write [BANKS],
  output logic [BANKS-1:0] bank_partial,
  output bank_next_t       bank_next [BANKS],
  input  logic [BANKS-1:0] bank_idle
);

  localparam int PARTS    = 2 * LANES;
  localparam int PUSHES   = 2;
  localparam int SETS     = 16;
  localparam int SET_BITS = $clog2(SETS);

  // words, banks and masks of both parts, formed from the chunk before the lane register
  typedef struct packed {
    logic [1:0]       valid;
    logic [1:0][12:0] word;
    logic [1:0][3:0]  bank;
    logic [1:0][7:0]  mask;
    logic [2:0]       offset;
    logic [31:0]      data;
  } split_t;

  // word and bank comparisons of every pair of parts, part k against lower part j in [k][j]
  typedef struct packed {
    logic [PARTS-1:0][PARTS-1:0] word;
    logic [PARTS-1:0][PARTS-1:0] bank;
  } relation_t;

  split_t    incoming [LANES];
  relation_t incoming_relation;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [15:0] bytes;
      bytes = 16'((16'h000F >> (3'd4 - chunk[i].length)) << chunk[i].address[2:0]);
      incoming[i].valid = {chunk[i].valid && bytes[15:8] != 8'h00, chunk[i].valid};
      incoming[i].word = {chunk[i].address[15:3] + 13'd1, chunk[i].address[15:3]};
      incoming[i].bank = {bank_of(incoming[i].word[1]), bank_of(incoming[i].word[0])};
      incoming[i].mask = bytes;
      incoming[i].offset = chunk[i].address[2:0];
      incoming[i].data = chunk[i].data;
    end

    // The two parts of one chunk are never one word. Words are compared
    // from the chunk addresses, so the high part's increment stays off the
    // relation.
    incoming_relation = '0;
    for (int k = 0; k < PARTS; k++)
      for (int j = 0; j < k; j++) begin
        logic [12:0] low_j, low_k;
        low_j = chunk[j / 2].address[15:3];
        low_k = chunk[k / 2].address[15:3];
        if (j / 2 == k / 2)      incoming_relation.word[k][j] = 1'b0;
        else if (j % 2 == k % 2) incoming_relation.word[k][j] = low_j == low_k;
        else if (j % 2 == 1)     incoming_relation.word[k][j] = word_after(low_k, low_j);
        else                     incoming_relation.word[k][j] = word_after(low_j, low_k);
        incoming_relation.bank[k][j] = incoming[j / 2].bank[j % 2] == incoming[k / 2].bank[k % 2];
      end
  end

  // input skid
  split_t    skid [LANES];
  relation_t skid_relation;
  logic      skid_valid;
  logic      skid_half;
  logic      input_valid;
  logic      take;
  logic      lane_load;
  logic      advance;

  split_t    lane [LANES];
  relation_t lane_relation;
  logic      lane_valid;
  logic      lane_half;

  always_comb begin
    input_valid = 1'b0;
    for (int i = 0; i < LANES; i++) input_valid |= chunk[i].valid;
  end

  assign take = crossbar_ready && input_valid;
  assign lane_load = !lane_valid || advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      crossbar_ready <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      if (skid_valid && lane_load) skid_valid <= 1'b0;
      else if (take && !lane_load) skid_valid <= 1'b1;
      crossbar_ready <= !(skid_valid && !lane_load) && !(take && !lane_load);
      if (lane_load) lane_valid <= skid_valid || take;
    end
    // an empty skid follows the input, so its enable does not wait for the take
    if (!skid_valid) begin
      skid <= incoming;
      skid_relation <= incoming_relation;
      skid_half <= fill_half;
    end
    if (lane_load) begin
      lane <= skid_valid ? skid : incoming;
      lane_relation <= skid_valid ? skid_relation : incoming_relation;
      lane_half <= skid_valid ? skid_half : fill_half;
    end
  end

  // lane stage: parts 2i and 2i+1 are the low and high word of lane i
  logic [PARTS-1:0]       part_valid;
  logic [12:0]            part_word [PARTS];
  logic [3:0]             part_bank [PARTS];
  logic [7:0]             part_mask [PARTS];
  logic [LANES-1:0][31:0] rotated;

  // A chunk's bytes take four positions of its word in a row, so bank word
  // byte l comes from byte l mod 4 of the lane word rotated by the offset
  // mod 4, and the lane words need only 32 bits on their way to the banks.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rotated[i] = 32'(({lane[i].data, lane[i].data} << (8 * lane[i].offset[1:0])) >> 32);
      for (int h = 0; h < 2; h++) begin
        part_valid[2*i+h] = lane[i].valid[h];
        part_word[2*i+h] = lane[i].word[h];
        part_bank[2*i+h] = lane[i].bank[h];
        part_mask[2*i+h] = lane[i].mask[h];
      end
    end
  end
  // same-word merge: every part follows the lowest valid part of its word, its owner
  logic [PARTS-1:0]     member [PARTS];
  logic [PARTS-1:0]     owner_next;
  logic [PARTS-1:0]     same_bank_next [PARTS];
  logic [PARTS-1:0]     ahead_next [PARTS];
  logic [BANKS-1:0]     target_next [PARTS];
  logic                 conflict_next;

  always_comb begin
    for (int k = 0; k < PARTS; k++) begin
      logic below_owner;
      for (int j = 0; j < PARTS; j++)
        member[k][j] = j == k ? part_valid[k] : j < k && part_valid[j] && lane_relation.word[k][j];
      owner_next[k] = part_valid[k];
      for (int j = 0; j < k; j++) owner_next[k] &= !member[k][j];
      same_bank_next[k] = lane_relation.bank[k];

      // a owner of this bank below the part's own owner issues first
      below_owner = 1'b1;
      for (int j = 0; j < PARTS; j++) begin
        below_owner &= !member[k][j];
        ahead_next[k][j] = j < k && below_owner && lane_relation.bank[k][j];
      end

      target_next[k] = BANKS'(1) << part_bank[k];
    end

    // three words of one set in one bank need a second cycle at the centre
    conflict_next = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      logic [2:0] lower;
      lower = '0;
      for (int j = 0; j < k; j++) lower += 3'(owner_next[j] && lane_relation.bank[k][j]);
      conflict_next |= owner_next[k] && lower >= 3'(PUSHES);
    end
  end

  // centre: one set, the two lowest pending owners of each bank with their followers a cycle
  logic [PARTS-1:0]       pending;
  logic [PARTS-1:0]       part_pending;
  logic [PARTS-1:0]       same_bank [PARTS];
  logic [PARTS-1:0]       ahead [PARTS];
  logic [BANKS-1:0]       target [PARTS];
  logic [8:0]             bank_word [PARTS];
  logic [7:0]             centre_mask [PARTS];
  logic                   centre_half;
  logic [SET_BITS-1:0]    centre_set;
  logic                   centre_empty;
  logic                   conflict;
  logic                   blocked;
  logic                   blocked_room;
  logic                   blocked_sets;
  logic                   stall;

  logic [PARTS-1:0]       issued;
  logic [PARTS-1:0]       part_issued;
  logic [PARTS-1:0]       part_second;
  logic                   conflict_left;

  // owners and parts are issued by the same rule, so a part leaves with its owner
  always_comb begin
    conflict_left = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      logic [2:0] lower, part_lower;
      lower = '0;
      part_lower = '0;
      for (int j = 0; j < k; j++) lower += 3'(pending[j] && same_bank[k][j]);
      for (int j = 0; j < PARTS; j++) part_lower += 3'(pending[j] && ahead[k][j]);
      issued[k] = pending[k] && lower < 3'(PUSHES);
      part_issued[k] = part_pending[k] && part_lower < 3'(PUSHES);
      part_second[k] = part_lower == 3'd1;

      // three owners of one bank are left after an issue when the bank had five
      conflict_left |= pending[k] && lower >= 3'(2 * PUSHES);
    end
  end

  // sets between the centre and their set_done, by number
  logic [SET_BITS-1:0]    newest, oldest;
  logic [SET_BITS-1:0]    outstanding;
  logic                   room;

  assign outstanding = newest - oldest;

  // Conflict, room and the outstanding sets each have a register formed a
  // cycle ahead, so the hold decision is one LUT from registers and the
  // queue counts from the banks do not meet the conflict logic. It enables
  // about 900 flip-flops.
  assign blocked = conflict || blocked_room || blocked_sets;
  assign advance = lane_valid && !blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      part_pending <= '0;
      centre_empty <= 1'b1;
      conflict <= 1'b0;
      blocked_room <= 1'b0;
      blocked_sets <= 1'b0;
    end else begin
      if (advance) begin
        pending <= owner_next;
        part_pending <= part_valid;
        centre_empty <= 1'b0;
        conflict <= conflict_next;
      end else begin
        pending <= pending & ~issued;
        part_pending <= part_pending & ~part_issued;
        centre_empty <= !conflict;
        conflict <= conflict_left;
      end
      blocked_room <= !room;
      blocked_sets <= 32'(outstanding) > SETS_TAKEN;
    end
    if (advance) begin
      same_bank <= same_bank_next;
      ahead <= ahead_next;
      target <= target_next;
      for (int k = 0; k < PARTS; k++) begin
        bank_word[k] <= part_word[k][12:4];
        centre_mask[k] <= part_mask[k];
      end
      centre_half <= lane_half;
      centre_set <= newest;
    end
  end

  typedef struct packed {
    logic                half;
    logic [8:0]          word;
    logic [7:0]          mask;
    logic [7:0][1:0]     source;
    logic [SET_BITS-1:0] set;
  } entry_t;

  logic [LANES-1:0][31:0] ring_data;

  always_ff @(posedge clk) ring_data <= rotated;

  // The issued parts are registered once at the centre and again in the
  // push registers, and each bank merges its writes from the second as it
  // writes its queue. The centre's register keeps the issue logic off the
  // long routes to the banks' copies, at the cost of a write cycle.
  logic [PARTS-1:0]    select_part, select_second;
  logic [BANKS-1:0]    select_target [PARTS];
  logic [8:0]          select_word [PARTS];
  logic [7:0]          select_mask [PARTS];
  logic                select_half;
  logic [SET_BITS-1:0] select_set;

  always_ff @(posedge clk) begin
    select_part <= rst ? '0 : part_issued;
    select_second <= part_second;
    select_target <= target;
    select_word <= bank_word;
    select_mask <= centre_mask;
    select_half <= centre_half;
    select_set <= centre_set;
  end

  logic [PARTS-1:0]    push_part;
  logic [8:0]          push_word [PARTS];
  logic [7:0]          push_mask [PARTS];
  logic                push_half;
  logic [SET_BITS-1:0] push_set;

  always_ff @(posedge clk) begin
    push_part <= rst ? '0 : select_part;
    push_word <= select_word;
    push_mask <= select_mask;
    push_half <= select_half;
    push_set <= select_set;
  end

  // Each queue keeps its even and odd slots in a LUT RAM of their own, so
  // the two pushes of a cycle, which take neighbouring slots, never share a
  // write port.
  typedef struct packed {
    logic                valid;
    logic                half;
    logic [8:0]          word;
    logic [7:0]          mask;
    logic [63:0]         data;
  } port_t;

  localparam int QUEUE_BITS = $clog2(WRITE_QUEUE_DEPTH);

  port_t               port [BANKS];
  entry_t              queue_head [BANKS];
  logic [BANKS-1:0]    occupied;
  logic [BANKS-1:0]    popped;
  logic [QUEUE_BITS:0] queue_count [BANKS];
  logic [QUEUE_BITS:0] queue_count_next [BANKS];
  logic [BANKS-1:0]    queue_room;
  logic [1:0]          slot_valid [BANKS];
  entry_t              slot_entry [BANKS][2];

  for (genvar b = 0; b < BANKS; b++) begin : queue
    entry_t                even [WRITE_QUEUE_DEPTH/2];
    entry_t                odd [WRITE_QUEUE_DEPTH/2];
    logic [QUEUE_BITS-1:0] tail_slot, head_slot;
    logic [QUEUE_BITS-2:0] even_address;
    logic [QUEUE_BITS:0]   count, count_next;
    logic                  filled;
    logic                  pop;
    logic [1:0]            pushes;
    port_t                 popped_write;

    // Lane data of every outstanding set, written in the cycle after the set
    // enters the centre, three cycles before its first write can pop. Each
    // bank keeps a copy of its own, so that every copy is a LUT RAM with one
    // read port, and its own write enable, so that no register drives all
    // 512 of them.
    logic [LANES-1:0][31:0] ring [SETS];
    logic                   ring_write;
    logic [SET_BITS-1:0]    ring_set;

    (* keep *) always_ff @(posedge clk) begin
      ring_write <= !rst && advance;
      ring_set <= newest;
    end

    always_ff @(posedge clk) if (ring_write) ring[ring_set] <= ring_data;

    // Each bank keeps its own copy of the issued parts that write it, which
    // its merge reads about 70 times, kept apart from the other banks' copies.
    logic [PARTS-1:0] issued_here, second_here, target_here;

    (* keep *) always_ff @(posedge clk)
      for (int k = 0; k < PARTS; k++) begin
        issued_here[k] <= !rst && select_part[k];
        second_here[k] <= select_second[k];
        target_here[k] <= select_target[k][b];
      end

    // The first push of a cycle takes the slot at the tail and the second
    // the next one, so each RAM takes the push of its own parity.
    logic [1:0] write_enable;
    entry_t     write_entry [2];

    always_comb
      for (int p = 0; p < 2; p++) begin
        write_enable[p] = 1'b0;
        write_entry[p] = '0;
        write_entry[p].half = push_half;
        write_entry[p].set = push_set;
        for (int k = 0; k < PARTS; k++)
          if (issued_here[k] && target_here[k] && (second_here[k] ^ tail_slot[0]) == p[0]) begin
            write_enable[p] = 1'b1;
            write_entry[p].word |= push_word[k];
            write_entry[p].mask |= push_mask[k];
            for (int l = 0; l < 8; l++)
              if (push_mask[k][l]) write_entry[p].source[l] |= 2'(k / 2);
          end
      end

    assign even_address = (QUEUE_BITS-1)'((tail_slot + QUEUE_BITS'(tail_slot[0])) >> 1);

    always_ff @(posedge clk) begin
      if (write_enable[0]) even[even_address] <= write_entry[0];
      if (write_enable[1]) odd[tail_slot[QUEUE_BITS-1:1]] <= write_entry[1];
    end

    assign queue_head[b] = head_slot[0] ? odd[head_slot[QUEUE_BITS-1:1]] : even[head_slot[QUEUE_BITS-1:1]];
    assign pop = filled && !stall;
    assign pushes = 2'(write_enable[0]) + 2'(write_enable[1]);
    assign count_next = count + (QUEUE_BITS+1)'(pushes) - (QUEUE_BITS+1)'(pop);

    assign filled = count != '0;

    // Room of this queue in the next cycle, from the count it will hold. The
    // count is decoded near the limit beside the merge, and the pushes and
    // pop of the cycle only select, so no sum of them reaches a compare. A
    // pop needs a count above zero and no count passes 32 (asserted), so
    // the decode equals the compare of count_next with WRITE_QUEUE_ROOM.
    logic room_below, room_under, room_at, room_over;
    logic room_here;

    assign room_below = count <= (QUEUE_BITS+1)'(WRITE_QUEUE_ROOM - 2);
    assign room_under = count == (QUEUE_BITS+1)'(WRITE_QUEUE_ROOM - 1);
    assign room_at    = count == (QUEUE_BITS+1)'(WRITE_QUEUE_ROOM);
    assign room_over  = count == (QUEUE_BITS+1)'(WRITE_QUEUE_ROOM + 1);

    always_ff @(posedge clk)
      if (rst) room_here <= 1'b1;
      else     room_here <= room_below ||
                            room_under && (pushes != 2'd2 || pop) ||
                            room_at && (pushes == 2'd0 || pushes == 2'd1 && pop) ||
                            room_over && pushes == 2'd0 && pop;

    assign queue_room[b] = room_here;

    always_ff @(posedge clk)
      if (rst) begin
        tail_slot <= '0;
        head_slot <= '0;
        count <= '0;
      end else begin
        tail_slot <= tail_slot + QUEUE_BITS'(pushes);
        head_slot <= head_slot + QUEUE_BITS'(pop);
        count <= count_next;
      end

    // the popped write takes its bytes from its set's lane data
    always_ff @(posedge clk) begin
      logic [LANES-1:0][31:0] lane_words;
      lane_words = ring[queue_head[b].set];
      popped_write.valid <= !rst && pop;
      popped_write.half <= queue_head[b].half;
      popped_write.word <= queue_head[b].word;
      popped_write.mask <= queue_head[b].mask;
      for (int l = 0; l < 8; l++)
        popped_write.data[8*l +: 8] <= lane_words[queue_head[b].source[l]][8*(l%4) +: 8];
    end

    assign port[b] = popped_write;
    assign occupied[b] = filled;
    assign popped[b] = pop;
    assign queue_count[b] = count;
    assign queue_count_next[b] = count_next;
    assign slot_valid[b] = {write_enable[!tail_slot[0]], write_enable[tail_slot[0]]};
    assign slot_entry[b][0] = write_entry[tail_slot[0]];
    assign slot_entry[b][1] = write_entry[!tail_slot[0]];
  end

  assign room = &queue_room;

  // the egress holds the queues for a cycle to read a half that is still filling
  always_ff @(posedge clk) stall <= !rst && hold;

  // The oldest set is done once no owner, select, push or queue head carries its
  // number. Sets enter the queues in order, so a queue that still holds a
  // write of the oldest set has it at its head. The search is registered for
  // the oldest set and the one after it, and the next cycle decides with the
  // pair that matches the oldest set by then, so a set can be done in every
  // cycle and set_done comes one cycle later.
  logic [1:0]       behind;
  logic [1:0]       centre_holds, select_holds, push_holds;
  logic [BANKS-1:0] queue_holds [2];
  logic             advanced;
  logic             done;

  always_ff @(posedge clk)
    for (int n = 0; n < 2; n++) begin
      logic [SET_BITS-1:0] number;
      number = oldest + SET_BITS'(n);
      behind[n] <= !rst && 32'(outstanding) > n;
      centre_holds[n] <= !centre_empty && centre_set == number;
      select_holds[n] <= select_part != '0 && select_set == number;
      push_holds[n] <= push_part != '0 && push_set == number;
      for (int b = 0; b < BANKS; b++) queue_holds[n][b] <= occupied[b] && queue_head[b].set == number;
    end

  assign done = advanced ? behind[1] && !centre_holds[1] && !select_holds[1] && !push_holds[1] && queue_holds[1] == '0
                         : behind[0] && !centre_holds[0] && !select_holds[0] && !push_holds[0] && queue_holds[0] == '0;

  always_ff @(posedge clk)
    if (rst) begin
      newest <= '0;
      oldest <= '0;
      set_done <= 1'b0;
      advanced <= 1'b0;
    end else begin
      if (advance) newest <= newest + 1'b1;
      set_done <= done;
      advanced <= done;
      if (done) oldest <= oldest + 1'b1;
    end

  // the bank forms its forwarding matches from the port a cycle ahead
  always_comb
    for (int b = 0; b < BANKS; b++) bank_next[b] = '{port[b].valid, port[b].half, port[b].word, port[b].mask};

  typedef struct packed {
    logic            valid;
    logic            partial;
    logic            half;
    logic [8:0]      word;
    logic [7:0]      mask;
    logic [63:0]     data;
  } head_t;

  head_t head [BANKS];

  // The bank registers a copy of the head's tag for its compares, so each head
  // is kept apart from that copy in a block of its own. A keep on a process
  // that writes an unpacked array element does not reach the flip-flops.
  for (genvar b = 0; b < BANKS; b++) begin : head_register
    head_t kept;

    (* keep *) always_ff @(posedge clk) begin
      kept <= '{port[b].valid, port[b].valid && port[b].mask != 8'hFF, port[b].half, port[b].word,
                port[b].mask, port[b].data};
      if (rst) kept.valid <= 1'b0;
      if (rst) kept.partial <= 1'b0;
    end

    assign head[b] = kept;
  end

  // bytes outside the mask carry no meaning, the bank ignores them
  always_comb
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = '{head[b].valid, head[b].half, head[b].word, head[b].data, head[b].mask};
      bank_partial[b] = head[b].partial;
    end

  // idle
  always_ff @(posedge clk) begin
    logic busy;
    busy = take || skid_valid || lane_valid || !centre_empty || newest != oldest || bank_idle != '1;
    for (int b = 0; b < BANKS; b++) busy |= port[b].valid || head[b].valid;
    crossbar_idle <= !rst && !busy;
  end

`ifndef SYNTHESIS
  // a part leaves exactly when its owner does and in its slot, and a bank takes one word a slot
  logic [PARTS-1:0] centre_member [PARTS];

  always_ff @(posedge clk) if (advance) centre_member <= member;

  always_ff @(posedge clk)
    if (!rst)
      for (int k = 0; k < PARTS; k++)
        for (int j = 0; j < PARTS; j++) begin
          if (pending[k] && centre_member[k][j])
            assert (part_pending[j] && part_issued[j] == issued[k] && part_second[j] == part_second[k])
              else $error("crossbar: part %0d and its owner %0d issued apart", j, k);
          if (part_issued[k] && part_issued[j] && target[k] == target[j] && part_second[k] == part_second[j])
            assert (bank_word[k] == bank_word[j])
              else $error("crossbar: parts %0d and %0d give bank %0d two words in one slot", k, j, $clog2(target[k]));
        end

  // word relations against the compare of the incremented words
  always_ff @(posedge clk)
    for (int k = 0; k < PARTS; k++)
      for (int j = 0; j < k; j++)
        assert (incoming_relation.word[k][j] == (j / 2 != k / 2 && incoming[j / 2].word[j % 2] == incoming[k / 2].word[k % 2]))
          else $error("crossbar: word relation of parts %0d and %0d differs from the word compare", k, j);

  // room flags against the counts they were formed from
  logic room_counted;

  always_comb begin
    room_counted = 1'b1;
    for (int b = 0; b < BANKS; b++) room_counted &= 32'(queue_count[b]) <= WRITE_QUEUE_ROOM;
  end

  // the split hold decision against the single register it replaced
  logic blocked_single;

  always_ff @(posedge clk)
    if (rst) blocked_single <= 1'b0;
    else     blocked_single <= (advance ? conflict_next : conflict_left) || !room_counted || 32'(outstanding) > SETS_TAKEN;

  always_ff @(posedge clk)
    if (!rst) begin
      assert (room == room_counted)
        else $error("crossbar: registered room %0d differs from the queue counts", room);
      assert (blocked == blocked_single)
        else $error("crossbar: hold decision %0d differs from the single register", blocked);
    end

  // room and order of the queues against a model queue of each bank
  entry_t model_queue [BANKS][$];

  always_ff @(posedge clk)
    if (rst) begin
      for (int b = 0; b < BANKS; b++) model_queue[b].delete();
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        assert (32'(queue_count_next[b]) <= WRITE_QUEUE_DEPTH)
          else $error("crossbar: queue %0d overflows, %0d entries", b, queue_count_next[b]);
        assert (slot_valid[b][0] || !slot_valid[b][1])
          else $error("crossbar: second push of bank %0d without a first", b);
        if (popped[b]) begin
          assert (model_queue[b].size() != 0 && queue_head[b] == model_queue[b][0])
            else $error("crossbar: queue %0d pops a write out of order", b);
          if (model_queue[b].size() != 0) void'(model_queue[b].pop_front());
        end
        for (int s = 0; s < PUSHES; s++) if (slot_valid[b][s]) model_queue[b].push_back(slot_entry[b][s]);
      end
      if (advance)
        assert (32'(outstanding) < SETS - 1)
          else $error("crossbar: set number %0d taken while %0d sets are outstanding", newest, outstanding);
      if (done)
        for (int b = 0; b < BANKS; b++)
          foreach (model_queue[b][i])
            assert (model_queue[b][i].set != oldest)
              else $error("crossbar: set %0d done with a write queued for bank %0d", oldest, b);
    end
`endif

endmodule
