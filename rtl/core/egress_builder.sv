module egress_builder
  import c2r_pkg::*;
#(
  parameter int READ_LATENCY = 5,
  parameter int QUEUE_DEPTH  = 16
)(
  input  logic         clk,
  input  logic         rst,

  input  logic [LANES-1:0] table_write,
  input  logic [7:0]   table_partition [LANES],
  input  block_entry_t table_entry [LANES],
  input  logic         table_enable,
  input  logic         table_half,
  input  logic         table_clear,
  input  logic         table_clear_half,

  input  logic         job_valid,
  input  logic         job_drain,
  input  logic         job_half,
  input  logic [15:0]  job_sequence,
  input  logic [7:0]   job_kind,
  input  logic [7:0]   job_reason,
  output logic         job_ready,
  output logic         job_done,
  output logic [11:0]  job_rows,

  input  logic         hold,
  input  logic         tx_flush,
  output logic         read_idle,

  input  logic [16:0]  watermark,
  input  logic         rows_landed,
  output logic [16:0]  block_end_bytes,
  output logic         crossbar_hold,

  output bank_read_t   bank_read [BANKS],
  input  bank_data_t   bank_data [BANKS],

  output logic [1:0]   fifo_write,
  output egress_word_t fifo_word [2],
  input  logic         fifo_almost_full,

  output logic [1:0]   data_words_written,
  output logic [1:0]   uncorrectable,
  output logic [7:0]   uncorrectable_partition [2],
  output logic [12:0]  uncorrectable_word [2],
  output logic         uncorrectable_half,
  output logic         read_fault
);

  localparam int STAGES     = READ_LATENCY + 2;
  localparam int BLOCK_SLOTS = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic        valid;
    logic        read;
    logic        notice;
    logic        first;
    logic        last;
    logic [2:0]  bitmap;     // end notice word 1 to 4, else 0
    logic [7:0]  partition;
    logic [3:0]  bank;
    logic [28:0] data;       // header bytes and rows, read word, or notice fields
  } slot_t;

  typedef struct packed {
    logic [7:0]   partition;
    logic         last;
    block_entry_t entry;
  } block_t;

  typedef enum logic [1:0] {PHASE_IDLE, PHASE_BLOCKS, PHASE_NOTICE} phase_e;

  // Each nibble is searched on its own and the lowest occupied nibble picks
  // its result, which gives fewer LUT levels than a 16-way priority chain.
  function automatic logic [3:0] lowest_of(input logic [15:0] bits);
    logic [3:0] empty;
    logic [1:0] offset [4];
    logic [3:0] index;
    for (int n = 0; n < 4; n++) begin
      empty[n] = bits[4*n +: 4] == '0;
      offset[n] = bits[4*n] ? 2'd0 : bits[4*n+1] ? 2'd1 : bits[4*n+2] ? 2'd2 : 2'd3;
    end
    if (!empty[0]) index = {2'd0, offset[0]};
    else if (!empty[1]) index = {2'd1, offset[1]};
    else if (!empty[2]) index = {2'd2, offset[2]};
    else if (!empty[3]) index = {2'd3, offset[3]};
    else index = '0;
    return index;
  endfunction

  logic abort;

  assign abort = tx_flush || hold;

  // block tables and occupancy
  // Each lane writes a bank of its own, the partitions whose low two bits
  // are the lane, so the four table queues drain together. A group of 16
  // partitions has a 4-bit occupancy word in each lane's bank. Every
  // partition of a read-out group has an entry, empty ones too, so a group
  // that any lane writes is written by every lane, and no lane's word of it
  // is left from an earlier batch.
  block_entry_t table_data;
  block_entry_t lane_data [LANES];
  logic [1:0]   table_lane;
  logic         table_read;
  logic [8:0]   table_address;
  logic [4:0]   group_read_address;
  logic [15:0]  group_read;
  logic [LANES-1:0] table_stored;
  logic [LANES-1:0][1:0][15:0] group_live;
  logic [LANES-1:0][1:0][15:0] group_nonzero;
  logic [LANES-1:0][3:0] group_new;

  assign table_stored = table_write & {LANES{!rst && table_enable}};

  for (genvar lane = 0; lane < LANES; lane++) begin : banks
    (* ram_style = "block" *) block_entry_t table_memory [128];
    block_entry_t entry_read;
    logic [3:0] group_memory [32];
    logic [4:0] group_write_address;
    logic [3:0] group_old;
    logic [3:0] group_bit;

    assign group_write_address = {table_half, table_partition[lane][7:4]};
    assign group_old = group_live[lane][table_half][table_partition[lane][7:4]] ? group_memory[group_write_address] : '0;
    assign group_bit = 4'd1 << table_partition[lane][3:2];
    assign group_new[lane] = table_entry[lane].rows != '0 ? group_old | group_bit : group_old & ~group_bit;

    always_ff @(posedge clk)
      if (table_stored[lane]) group_memory[group_write_address] <= group_new[lane];

    for (genvar k = 0; k < 4; k++) begin : bits
      assign group_read[4*k+lane] = group_memory[group_read_address][k];
    end

    always_ff @(posedge clk) begin
      if (table_stored[lane]) table_memory[{table_half, table_partition[lane][7:2]}] <= table_entry[lane];
      if (table_read) entry_read <= table_memory[table_address[8:2]];
    end

    assign lane_data[lane] = entry_read;
  end

  // the lane's entry is selected into a register, because the block RAM
  // output and the select leave no time for the block queue's write
  always_ff @(posedge clk)
    if (table_read) table_lane <= table_address[1:0];

  always_ff @(posedge clk) table_data <= lane_data[table_lane];

  // The occupancy flag of a table write is registered once and reaches
  // group_nonzero a cycle later, which keeps the compare after the group read
  // off the inputs of all 32 flags. group_occupied is group_nonzero with that
  // write applied, the value that group_nonzero held before.
  logic [LANES-1:0] nonzero_write;
  logic             nonzero_half;
  logic [3:0]       nonzero_group [LANES];
  logic [LANES-1:0] nonzero_value;
  logic [15:0]      group_occupied [2];

  always_ff @(posedge clk) begin
    nonzero_write <= table_stored;
    nonzero_half <= table_half;
    for (int lane = 0; lane < LANES; lane++) begin
      nonzero_group[lane] <= table_partition[lane][7:4];
      nonzero_value[lane] <= group_new[lane] != '0;
    end
  end

  always_comb
    for (int h = 0; h < 2; h++) begin
      group_occupied[h] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] occupied;
        occupied = group_nonzero[lane][h];
        if (nonzero_write[lane] && nonzero_half == h[0]) occupied[nonzero_group[lane]] = nonzero_value[lane];
        group_occupied[h] |= occupied;
      end
    end

  // a clear follows the delayed write, as it followed the write itself
  always_ff @(posedge clk)
    if (rst) begin
      group_live <= '0;
      group_nonzero <= '0;
    end else
      for (int lane = 0; lane < LANES; lane++) begin
        if (nonzero_write[lane]) group_nonzero[lane][nonzero_half][nonzero_group[lane]] <= nonzero_value[lane];
        if (table_clear) begin
          group_live[lane][table_clear_half] <= '0;
          group_nonzero[lane][table_clear_half] <= '0;
        end
        if (table_stored[lane]) group_live[lane][table_half][table_partition[lane][7:4]] <= 1'b1;
      end

  // job
  phase_e      phase;
  logic        active_half;
  logic        active_drain;
  logic [15:0] active_sequence;
  logic [7:0]  active_kind;
  logic [7:0]  active_reason;
  logic [8:0]  blocks_sent;
  logic        batch_first;
  logic [2:0]  notice_index;

  logic job_take;

  assign job_ready = !rst && !abort && phase == PHASE_IDLE;
  assign job_take  = job_ready && job_valid;

  // partition walk
  logic [15:0] group_pending;
  logic [15:0] group_bits;
  logic [3:0]  group_index;
  logic        walk_active;
  logic        walk_emit;
  logic        walk_last;
  logic [15:0] group_rest;
  logic [15:0] pending_rest;
  logic        read_pending;
  logic        read_landed;
  logic        walk_started;
  logic [15:0] start_pending;
  logic [15:0] pending;
  logic [7:0]  pending_partition;
  logic        pending_last;
  logic [7:0]  landed_partition;
  logic        landed_last;

  block_t      block_queue [BLOCK_SLOTS];
  logic [1:0]  block_head;
  logic [1:0]  block_tail;
  logic [2:0]  block_count;
  logic        block_push;
  logic        block_pop;
  block_t      next_block;
  logic [13:0] next_words;

  assign group_rest = group_bits & (group_bits - 16'd1);

  // The lowest pending group is cleared through a carry chain, not through
  // the decode of lowest_of, to keep the priority encoder off the register
  // input. An empty pending set stays empty, so it needs no test.
  assign pending_rest = pending & (pending - 16'd1);
  assign walk_emit = walk_active && group_bits != '0 &&
                     32'(block_count) + 32'(read_pending) + 32'(read_landed) < BLOCK_SLOTS;
  assign walk_last = group_rest == '0 && pending == '0;
  assign table_read = walk_emit;
  assign table_address = {active_half, group_index, lowest_of(group_bits)};
  assign group_read_address = {active_half, lowest_of(pending)};

  // The occupancy of the job's half is captured in every cycle and taken
  // into the walk in its first step. The job's late valid and drain then
  // reach walk_started alone instead of the 16 pending bits. A take leaves
  // group_pending and group_bits as they are, because both are zero
  // whenever the walk is idle.
  assign pending = walk_started ? start_pending : group_pending;

  always_ff @(posedge clk) begin
    start_pending <= group_occupied[job_half];
    walk_started <= job_take && job_drain;
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      walk_active <= 1'b0;
      group_pending <= '0;
      group_bits <= '0;
      group_index <= '0;
      read_pending <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_pending <= walk_emit;
      read_landed <= read_pending;
      pending_partition <= table_address[7:0];
      pending_last <= walk_last;
      landed_partition <= pending_partition;
      landed_last <= pending_last;

      // the take is left out of the step's enables because it never meets an active walk
      if (walk_active && (group_bits == '0 || walk_emit)) begin
        if (group_rest == '0) begin
          group_pending <= pending_rest;
          if (pending == '0) begin
            walk_active <= 1'b0;
            group_bits <= '0;
          end else begin
            group_index <= lowest_of(pending);
            group_bits <= group_read;
          end
        end else begin
          group_bits <= group_rest;
        end
      end
      if (job_take && job_drain) walk_active <= 1'b1;
    end
  end

  assign block_push = read_landed;
  assign next_block = block_queue[block_head];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      block_head <= '0;
      block_tail <= '0;
      block_count <= '0;
    end else begin
      if (block_push) begin
        block_queue[block_tail] <= '{partition: landed_partition, last: landed_last, entry: table_data};
        block_tail <= block_tail + 2'd1;
      end
      if (block_pop) block_head <= block_head + 2'd1;
      block_count <= block_count + 3'(block_push) - 3'(block_pop);
    end
  end

  // slot issue
  logic        block_valid;
  logic        block_header;
  block_t      block;
  logic [13:0] block_word;
  logic [13:0] block_end;
  logic [13:0] words_left;
  logic        left_one;
  logic        left_two;

  slot_t       issue_slot [2];
  logic [1:0]  issue_count;
  logic        issue_ok;
  logic [6:0]  spare;
  logic [1:0]  written;
  logic        walk_finished;
  logic        block_go;
  logic        pair_possible;
  logic        pair_blocked;
  logic        pair;
  logic        block_finished;
  logic        next_header_issued;
  logic        notice_go;
  logic [13:0] next_start;

  // The output queue's reservation is kept as the room left for a pair of
  // words, and issue_ok is the sign of that room.
  assign issue_ok = !spare[6];
  assign walk_finished = !walk_active && !read_pending && !read_landed && block_count == '0 && !block_valid;

  function automatic slot_t header_slot(input logic [7:0] partition, input logic [16:0] bytes,
                                        input logic [11:0] rows, input logic first);
    slot_t slot;
    slot = '0;
    slot.valid = 1'b1;
    slot.first = first;
    slot.partition = partition;
    slot.data = {bytes, rows};
    return slot;
  endfunction

  function automatic slot_t read_slot(input logic [12:0] word, input logic [7:0] partition,
                                      input logic last);
    slot_t slot;
    slot = '0;
    slot.valid = 1'b1;
    slot.read = 1'b1;
    slot.last = last;
    slot.partition = partition;
    slot.bank = bank_of(word);
    slot.data[12:0] = word;
    return slot;
  endfunction

  // The block length is formed at the pop, because the table's block RAM
  // output leaves no time for the adder at the push.
  assign next_start = {1'b0, next_block.entry.start_word};
  assign next_words = 14'((next_block.entry.bytes + 17'd7) >> 3);

  // words_left of 1 and 2 taken from the bytes, beside the adder
  logic next_one;
  logic next_two;

  assign next_one = next_block.entry.bytes[16:3] == '0 && next_block.entry.bytes[2:0] != '0 ||
                    next_block.entry.bytes == 17'd8;
  assign next_two = next_block.entry.bytes[16:4] == '0 && next_block.entry.bytes[3] && next_block.entry.bytes[2:0] != '0 ||
                    next_block.entry.bytes == 17'd16;

  // a followed half still fills: words below the limit only, and only under the crossbar hold
  logic        following;
  logic [13:0] limit;
  logic [4:1]  held;
  logic        read_allowed;
  logic        first_ready;
  logic        second_ready;
  logic        hold_next;
  logic [13:0] limit_next;
  logic [14:0] room;
  logic [14:0] room_next;
  logic        word_readable;
  logic        pair_readable;

  // set at the take of a half that still fills, cleared a cycle after its seal
  always_ff @(posedge clk)
    if (rst || abort) following <= 1'b0;
    else if (job_take) following <= job_drain && table_enable && table_half == job_half;
    else if (!table_enable) following <= 1'b0;

  // The watermark takes a release only against a block of the half it
  // tracks, so the bound is zero unless the builder holds a block of a
  // followed half. Otherwise a later batch's rows are counted against an
  // earlier block's end. The bound is the block's last byte, registered,
  // and a bound a cycle old only leaves a release out.
  always_ff @(posedge clk)
    block_end_bytes <= following && block_valid ? 17'({block.entry.start_word, 3'b000}) + block.entry.bytes : '0;

  // a partly written word waits until the watermark reaches its block's last byte
  assign limit_next = rows_landed ? 14'h3FFF : watermark[16:3];

  always_ff @(posedge clk) limit <= limit_next;

  logic unused_bytes;
  assign unused_bytes = ^watermark[2:0];

  assign first_ready = !following || read_allowed && word_readable;
  assign second_ready = !following || read_allowed && pair_readable;

  // The compares with the limit are registered for the word that the issue
  // selects, so none of them lies on the issue path. word_readable is
  // block_word < limit, and pair_readable is block_word + 2 <= limit, which
  // is what the second word of a pair needs because a pair starts on an
  // even word.
  logic [4:1] room_at_least;

  assign room = {1'b0, limit_next} - {1'b0, block_word};
  assign room_next = {1'b0, limit_next} - {1'b0, next_start};
  assign room_at_least[1] = !room[14] && room[13:0] != '0;
  assign room_at_least[2] = !room[14] && room[13:1] != '0;
  assign room_at_least[3] = !room[14] && (room[13:2] != '0 || room[1:0] == 2'd3);
  assign room_at_least[4] = !room[14] && room[13:2] != '0;

  always_ff @(posedge clk) begin
    if (!rst && block_pop) begin
      word_readable <= !room_next[14] && room_next[13:0] != '0;
      pair_readable <= !room_next[14] && room_next[13:1] != '0;
    end else if (!rst && block_go && !block_finished) begin
      word_readable <= pair ? room_at_least[3] : room_at_least[2];
      pair_readable <= pair ? room_at_least[4] : room_at_least[3];
    end else begin
      word_readable <= room_at_least[1];
      pair_readable <= room_at_least[2];
    end
  end

  // Every held cycle costs the slices a crossbar cycle and a hold needs four
  // before its first read, so holds are long and few. The first hold of a
  // batch starts at the first readable word, which is all the short first
  // frame needs, and later ones at 32 or at the block's end. A hold ends at
  // the limit it started with.
  logic [13:0] hold_limit;
  logic        hold_start;
  logic [3:0]  first_words;

  always_ff @(posedge clk)
    if (rst || abort || job_take) first_words <= '0;
    else if (phase == PHASE_BLOCKS && first_words < 4'd2) first_words <= first_words + 4'(issue_count);

  assign hold_start = block_word < limit &&
                      (first_words < 4'd2 || block_word + 14'd32 <= limit || limit >= block_end);

  always_comb begin
    hold_next = 1'b0;
    if (following && phase == PHASE_BLOCKS && block_valid && !fifo_almost_full)
      hold_next = crossbar_hold ? block_word < hold_limit : hold_start;
  end

  // A read in cycle t meets no write on the half's ports when the centre
  // issued nothing in cycles t-2 and t-4, which the hold of two and four
  // cycles before the issue gives. read_allowed is held[2] && held[4],
  // registered from the bits that shift into them.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      crossbar_hold <= 1'b0;
      held <= '0;
      read_allowed <= 1'b0;
    end else begin
      crossbar_hold <= hold_next;
      held <= {held[3:1], crossbar_hold};
      read_allowed <= held[1] && held[3];
    end
    if (!crossbar_hold) hold_limit <= limit;
  end

  // The slot contents depend on registers only, and the issue decision drives
  // the valid bits, the block pop and the block registers alone. The block's
  // end is found from the words left. Their compares with 1 and 2, and
  // the inverse of pair_possible, are registered with the block registers.
  // The inverse is kept so that it agrees with them from power-up.
  assign pair_possible = !pair_blocked;
  assign pair = pair_possible && second_ready;
  assign block_finished = pair ? left_two : left_one;

  assign block_go = phase == PHASE_BLOCKS && !abort && block_valid && issue_ok && first_ready;
  assign block_pop = phase == PHASE_BLOCKS && !abort && block_count != '0 &&
                     (!block_valid || block_go && block_finished);
  // a followed block's header waits for the block's own first word
  assign next_header_issued = block_go && block_finished && block_count != '0 &&
                              !block_header && !pair && !following;
  assign notice_go = phase == PHASE_NOTICE && !abort && issue_ok && !following;

  always_comb begin
    issue_slot[0] = '0;
    issue_slot[1] = '0;

    if (phase == PHASE_NOTICE) begin
      issue_slot[0].notice = 1'b1;
      if (notice_index == '0) begin
        issue_slot[0].first = 1'b1;
        issue_slot[0].data = {4'd0, active_drain ? blocks_sent : 9'd0, active_reason, active_kind};
        issue_slot[0].last = !active_drain;
      end else begin
        issue_slot[0].bitmap = notice_index;
        issue_slot[0].last = notice_index == 3'd4;
      end
      issue_slot[1].notice = 1'b1;
      issue_slot[1].bitmap = notice_index + 3'd1;
    end else begin
      if (block_header)
        issue_slot[0] = header_slot(block.partition, block.entry.bytes, block.entry.rows, batch_first);
      else
        issue_slot[0] = read_slot(block_word[12:0], block.partition, block.last && left_one);

      if (block_header)
        issue_slot[1] = read_slot(block_word[12:0], block.partition, block.last && left_one);
      else if (pair_possible)
        issue_slot[1] = read_slot({block_word[12:1], 1'b1}, block.partition, block.last && left_two);
      else
        issue_slot[1] = header_slot(next_block.partition, next_block.entry.bytes, next_block.entry.rows, 1'b0);
    end

    issue_slot[0].valid = block_go || notice_go;
    issue_slot[1].valid = block_go && (block_header || pair || next_header_issued) ||
                          notice_go && active_drain && notice_index != 3'd4;

    issue_count = 2'(issue_slot[0].valid) + 2'(issue_slot[1].valid);
  end

  // the headers issued and their rows are summed a cycle later, off the issue path
  logic [1:0]  header_issued;
  logic [11:0] header_rows [2];

  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      header_issued[k] <= !rst && !abort && phase == PHASE_BLOCKS && issue_slot[k].valid && !issue_slot[k].read;
      header_rows[k] <= issue_slot[k].data[11:0];
    end

  // job sequencing
  always_ff @(posedge clk) begin
    job_done <= 1'b0;
    if (rst || abort) begin
      phase <= PHASE_IDLE;
      block_valid <= 1'b0;
    end else begin
      if (job_take) begin
        active_half <= job_half;
        active_drain <= job_drain;
        active_sequence <= job_sequence;
        active_kind <= job_kind;
        active_reason <= job_reason;
        blocks_sent <= '0;
        job_rows <= '0;
        batch_first <= 1'b1;
        notice_index <= '0;
        phase <= job_drain ? PHASE_BLOCKS : PHASE_NOTICE;
      end

      if (phase == PHASE_BLOCKS) begin
        if (issue_slot[0].valid && issue_slot[0].read == 1'b0) batch_first <= 1'b0;
        blocks_sent <= blocks_sent + 9'(header_issued[0]) + 9'(header_issued[1]);
        job_rows <= job_rows + (header_issued[0] ? header_rows[0] : 12'd0) + (header_issued[1] ? header_rows[1] : 12'd0);

        if (block_pop) begin
          block <= next_block;
          block_valid <= 1'b1;
          block_header <= !next_header_issued;
          block_word <= next_start;
          block_end <= next_start + next_words;
          words_left <= next_words;
          left_one <= next_one;
          left_two <= next_two;
          pair_blocked <= !next_header_issued || next_start[0] || next_one;
        end else if (!block_valid) begin
          if (walk_finished) phase <= PHASE_NOTICE;
        end else if (block_go) begin
          if (block_finished) begin
            block_valid <= 1'b0;
          end else begin
            block_header <= 1'b0;
            block_word <= pair ? block_word + 14'd2 : block_word + 14'd1;
            words_left <= pair ? words_left - 14'd2 : words_left - 14'd1;
            left_one <= pair ? words_left == 14'd3 : words_left == 14'd2;
            left_two <= pair ? words_left == 14'd4 : words_left == 14'd3;
            pair_blocked <= pair ? block_word[0] || words_left == 14'd3 : !block_word[0] || words_left == 14'd2;
          end
        end
      end

      if (phase == PHASE_NOTICE && issue_slot[0].valid) begin
        if (issue_slot[0].last || issue_slot[1].last) begin
          phase <= PHASE_IDLE;
          job_done <= 1'b1;
        end else begin
          notice_index <= notice_index + 3'd2;
        end
      end
    end
  end

  // the reads of a cycle are words w and w+1 of one even pair, so they share bank word w[12:4]
  // Every issue of the block phase reads block_word, and a pair also reads
  // the odd word beside it in the other bank of the same two, so the bank
  // enables follow from block_go and the pair without the slot contents.
  logic [3:0] first_bank;
  logic       second_read;

  assign first_bank  = bank_of(block_word[12:0]);
  assign second_read = !block_header && pair;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b].valid <= !rst && block_go && first_bank[3:1] == 3'(b >> 1) &&
                            (first_bank[0] == b[0] || second_read);
      bank_read[b].half <= active_half;
      bank_read[b].word <= block_word[12:4];
    end
  end

  // read pipeline
  slot_t       stage_slot [STAGES][2];
  logic [15:0] stage_sequence [STAGES];
  logic        stage_read_half [STAGES];
  logic        stage_half;
  logic [1:0]  stage_reads [STAGES];
  logic [63:0] return_data [2];
  logic [1:0]  return_bad;
  logic [1:0]  return_lost;
  logic [2:0]  return_pair;
  bank_data_t  pair_data [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGES; k++) begin
      if (rst || abort) begin
        stage_slot[k][0].valid <= 1'b0;
        stage_slot[k][1].valid <= 1'b0;
      end else if (k == 0) begin
        stage_slot[0] <= issue_slot;
        stage_sequence[0] <= active_sequence;
        stage_read_half[0] <= active_half;
      end else begin
        stage_slot[k] <= stage_slot[k-1];
        stage_sequence[k] <= stage_sequence[k-1];
        stage_read_half[k] <= stage_read_half[k-1];
      end
      // reads already at the banks still complete after an abort
      if (rst) stage_reads[k] <= '0;
      else if (k == 0) stage_reads[0] <= {issue_slot[1].valid && issue_slot[1].read,
                                          issue_slot[0].valid && issue_slot[0].read};
      else stage_reads[k] <= stage_reads[k-1];
    end

    for (int s = 0; s < 2; s++) begin
      return_data[s] <= pair_data[stage_slot[READ_LATENCY][s].bank[0]].data;
      return_bad[s] <= pair_data[stage_slot[READ_LATENCY][s].bank[0]].uncorrectable;
      return_lost[s] <= !pair_data[stage_slot[READ_LATENCY][s].bank[0]].valid;
    end
  end

  // both reads of a cycle fall in banks 2k and 2k+1
  assign return_pair = stage_slot[READ_LATENCY][0].read ? stage_slot[READ_LATENCY][0].bank[3:1]
                                                        : stage_slot[READ_LATENCY][1].bank[3:1];
  assign pair_data[0] = bank_data[{return_pair, 1'b0}];
  assign pair_data[1] = bank_data[{return_pair, 1'b1}];

  assign stage_half = stage_read_half[STAGES-1];

  // A read is issued exactly when block_go is, which gives the idle term
  // sooner than the slots. Batch control takes it registered and reads it
  // only under the hold, in which block_go stays low, so a cycle's lag
  // never shows a read in flight as idle.
  logic reads_quiet;

  always_comb begin
    reads_quiet = !block_go;
    for (int k = 0; k < STAGES; k++) reads_quiet = reads_quiet && stage_reads[k] == '0;
  end

  always_ff @(posedge clk) read_idle <= reads_quiet;

  // bad-block bitmap and output words
  logic [255:0] bad;
  slot_t        out_slot [2];
  egress_word_t push_word [2];
  logic [63:0]  push_data [2];
  logic [1:0]   push_count;
  logic         bad_set;
  logic [7:0]   bad_partition;

  assign bad_set = out_slot[0].valid && out_slot[0].read && (return_bad[0] || return_lost[0]) ||
                   out_slot[1].valid && out_slot[1].read && (return_bad[1] || return_lost[1]);
  assign bad_partition = out_slot[0].read ? out_slot[0].partition : out_slot[1].partition;

  // notice bitmap words 2 and 4 always travel in slot 0, words 1 and 3 in slot 1
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      out_slot[s] = stage_slot[STAGES-1][s];
      if (out_slot[s].read)
        push_data[s] = return_data[s];
      else if (!out_slot[s].notice)
        push_data[s] = {stage_sequence[STAGES-1], 11'd0, out_slot[s].data, out_slot[s].partition};
      else if (out_slot[s].bitmap == '0)
        push_data[s] = {stage_sequence[STAGES-1], 23'd0, out_slot[s].data[24:0]};
      else if (s == 0)
        push_data[s] = out_slot[s].bitmap[2] ? bad[255:192] : bad[127:64];
      else
        push_data[s] = out_slot[s].bitmap[1] ? bad[191:128] : bad[63:0];
      push_word[s] = '{out_slot[s].notice, out_slot[s].first, out_slot[s].last,
                       stage_sequence[STAGES-1], push_data[s]};
    end
    push_count = 2'(out_slot[0].valid) + 2'(out_slot[1].valid);
  end

  always_ff @(posedge clk) begin
    read_fault <= 1'b0;
    uncorrectable_half <= stage_half;
    for (int s = 0; s < 2; s++) begin
      uncorrectable[s] <= !rst && !abort && out_slot[s].valid && out_slot[s].read && return_bad[s];
      uncorrectable_partition[s] <= out_slot[s].partition;
      uncorrectable_word[s] <= out_slot[s].data[12:0];
    end
    if (rst || abort) begin
      bad <= '0;
    end else begin
      // reads of one cycle always belong to one block
      if (bad_set) bad[bad_partition] <= 1'b1;
      for (int s = 0; s < 2; s++)
        if (out_slot[s].valid && out_slot[s].read && return_lost[s]) read_fault <= 1'b1;
      // a notice never shares a cycle with reads, so the clear loses no error
      if (out_slot[0].valid && out_slot[0].bitmap == 3'd4 || out_slot[1].valid && out_slot[1].bitmap == 3'd4)
        bad <= '0;
    end
  end

  // output queue, even and odd positions in separate memories
  // Each memory takes at most one word a cycle, push word 0 or 1 by the
  // parity of the write pointer, so both map to LUT RAM with one write port.
  egress_word_t          queue_even [QUEUE_DEPTH/2];
  egress_word_t          queue_odd [QUEUE_DEPTH/2];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  even_write;
  logic                  odd_write;
  logic [QUEUE_BITS-2:0] even_write_address;
  logic [QUEUE_BITS-2:0] even_read_address;
  egress_word_t          even_word;
  egress_word_t          odd_word;
  egress_word_t          queue_first;
  egress_word_t          queue_next;
  logic [1:0]            pop_count;
  logic [1:0]            out_valid;
  logic                  accept;

  assign even_write = queue_write[0] ? push_count == 2'd2 : push_count != '0;
  assign odd_write = queue_write[0] ? push_count != '0 : push_count == 2'd2;
  assign even_write_address = queue_write[QUEUE_BITS-1:1] + (QUEUE_BITS-1)'(queue_write[0]);

  always_ff @(posedge clk) begin
    if (even_write) queue_even[even_write_address] <= queue_write[0] ? push_word[1] : push_word[0];
    if (odd_write) queue_odd[queue_write[QUEUE_BITS-1:1]] <= queue_write[0] ? push_word[0] : push_word[1];
  end

  assign even_read_address = queue_read[QUEUE_BITS-1:1] + (QUEUE_BITS-1)'(queue_read[0]);
  assign even_word = queue_even[even_read_address];
  assign odd_word = queue_odd[queue_read[QUEUE_BITS-1:1]];
  assign queue_first = queue_read[0] ? odd_word : even_word;
  assign queue_next = queue_read[0] ? even_word : odd_word;

  assign accept = out_valid[0] && !fifo_almost_full && !abort;
  assign written = accept ? 2'(out_valid[0]) + 2'(out_valid[1]) : 2'd0;

  always_comb begin
    pop_count = '0;
    if (!out_valid[0] || accept) pop_count = queue_count >= 2 ? 2'd2 : 2'(queue_count);
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      out_valid <= '0;
      spare <= 7'(QUEUE_DEPTH - 2);
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(push_count);
      queue_read <= queue_read + QUEUE_BITS'(pop_count);
      queue_count <= queue_count + (QUEUE_BITS+1)'(push_count) - (QUEUE_BITS+1)'(pop_count);
      spare <= spare - 7'(issue_count) + 7'(written);

      if (!out_valid[0] || accept) begin
        out_valid <= {pop_count == 2'd2, pop_count != 2'd0};
        fifo_word[0] <= queue_first;
        fifo_word[1] <= queue_next;
      end
    end
  end

  assign fifo_write = out_valid & {2{!fifo_almost_full && !abort}};
  assign data_words_written = 2'(fifo_write[0] && !fifo_word[0].notice) + 2'(fifo_write[1] && !fifo_word[1].notice);

`ifndef SYNTHESIS
  // the reservation that spare replaced
  logic [5:0] reserved;

  always_ff @(posedge clk)
    if (rst || abort) reserved <= '0;
    else reserved <= reserved + 6'(issue_count) - 6'(written);

  // the occupancy of each half from a flag for each partition
  logic [1:0][255:0] written_rows;
  logic [15:0]       nonzero_direct [2];

  always_ff @(posedge clk)
    if (rst) written_rows <= '0;
    else begin
      if (table_clear) written_rows[table_clear_half] <= '0;
      for (int lane = 0; lane < LANES; lane++)
        if (table_write[lane] && table_enable) written_rows[table_half][table_partition[lane]] <= table_entry[lane].rows != '0;
    end

  always_comb
    for (int h = 0; h < 2; h++)
      for (int g = 0; g < 16; g++) nonzero_direct[h][g] = written_rows[h][16*g +: 16] != '0;

  // the pending groups as a walk that loads them at the take holds them
  logic [15:0] pending_loaded;

  always_ff @(posedge clk)
    if (rst || abort) pending_loaded <= '0;
    else if (job_take && job_drain) pending_loaded <= nonzero_direct[job_half];
    else if (walk_active && (group_bits == '0 || walk_emit) && group_rest == '0)
      pending_loaded <= pending_loaded & (pending_loaded - 16'd1);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue_count == 2'd2 && issue_slot[0].read && issue_slot[1].read &&
                issue_slot[0].bank == issue_slot[1].bank))
        else $error("egress_builder: two reads of one bank in a cycle");
      assert (!(issue_slot[0].valid && issue_slot[0].bitmap != '0 && issue_slot[0].bitmap[0] ||
                issue_slot[1].valid && issue_slot[1].bitmap != '0 && !issue_slot[1].bitmap[0]))
        else $error("egress_builder: notice bitmap word in the other slot");
      assert (!(issue_slot[1].valid && !issue_slot[0].valid))
        else $error("egress_builder: second slot without first");
      assert (!(issue_count == 2'd2 && issue_slot[0].read && issue_slot[1].read &&
                (issue_slot[0].data[0] || issue_slot[1].data[12:0] != issue_slot[0].data[12:0] + 13'd1)))
        else $error("egress_builder: reads of a cycle are not one even pair");
      assert (!(phase == PHASE_BLOCKS && block_valid && (words_left == '0 || block_word + words_left != block_end)))
        else $error("egress_builder: words left disagree with the block end");
      assert (block_go == (issue_slot[0].valid && issue_slot[0].read || issue_slot[1].valid && issue_slot[1].read))
        else $error("egress_builder: block_go disagrees with the reads issued");
      for (int b = 0; b < BANKS; b++)
        assert ((block_go && first_bank[3:1] == 3'(b >> 1) && (first_bank[0] == b[0] || second_read)) ==
                (issue_slot[0].valid && issue_slot[0].read && issue_slot[0].bank == 4'(b) ||
                 issue_slot[1].valid && issue_slot[1].read && issue_slot[1].bank == 4'(b)))
          else $error("egress_builder: bank %0d enable disagrees with the slots", b);
      assert (word_readable == (block_word < limit) && (block_word[0] || pair_readable == (block_word + 14'd2 <= limit)))
        else $error("egress_builder: registered limit compare disagrees with the limit");
      // every pop loads them, which makes them agree from the first block on
      assert (!block_valid || pair_blocked == (block_header || block_word[0] || left_one))
        else $error("egress_builder: registered pair_blocked disagrees with the block registers");
      assert (!block_valid || left_one == (words_left == 14'd1) && left_two == (words_left == 14'd2))
        else $error("egress_builder: registered words-left compares disagree with words_left");
      assert (read_allowed == (held[2] && held[4]))
        else $error("egress_builder: registered read_allowed disagrees with the hold history");
      assert (!(job_take && walk_active))
        else $error("egress_builder: job taken during a walk");
      assert (issue_ok == (32'(reserved) + 2 <= QUEUE_DEPTH) && spare == 7'(QUEUE_DEPTH - 2) - 7'(reserved))
        else $error("egress_builder: spare room %0d disagrees with the reservation %0d", $signed(spare), reserved);
      assert (walk_active || group_pending == '0 && group_bits == '0)
        else $error("egress_builder: pending groups left while the walk is idle");
      assert (group_occupied[0] == nonzero_direct[0] && group_occupied[1] == nonzero_direct[1])
        else $error("egress_builder: occupancy %h %h, written directly %h %h", group_occupied[1], group_occupied[0],
                    nonzero_direct[1], nonzero_direct[0]);
      assert (pending == pending_loaded)
        else $error("egress_builder: pending groups %h, loaded at the take %h", pending, pending_loaded);
    end
  end
`endif

`ifndef SYNTHESIS
  // the header count against a count of the issue itself
  logic [8:0] blocks_issued;

  always_ff @(posedge clk)
    if (rst || abort || job_take) blocks_issued <= '0;
    else if (phase == PHASE_BLOCKS)
      blocks_issued <= blocks_issued + 9'(issue_slot[0].valid && !issue_slot[0].read)
                                     + 9'(issue_slot[1].valid && !issue_slot[1].read);

  always_ff @(posedge clk)
    if (!rst && !abort && phase == PHASE_NOTICE)
      assert (blocks_sent == blocks_issued)
        else $error("egress_builder: %0d headers counted, %0d issued", blocks_sent, blocks_issued);
`endif

endmodule
