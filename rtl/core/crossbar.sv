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

  localparam int PARTS = 2 * LANES;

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

    // the two parts of one chunk are never one word
    incoming_relation = '0;
    for (int k = 0; k < PARTS; k++)
      for (int j = 0; j < k; j++) begin
        incoming_relation.word[k][j] = j / 2 != k / 2 && incoming[j / 2].word[j % 2] == incoming[k / 2].word[k % 2];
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
    if (take && !lane_load) begin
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
    conflict_next = 1'b0;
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

      // two words of one set in one bank need a second cycle at the centre
      for (int j = 0; j < k; j++)
        conflict_next |= part_valid[j] && part_valid[k] && lane_relation.bank[k][j] && !lane_relation.word[k][j];
    end
  end

  // centre: one set, the lowest pending owner of each bank with its followers a cycle
  logic [PARTS-1:0]       pending;
  logic [PARTS-1:0]       part_pending;
  logic [PARTS-1:0]       same_bank [PARTS];
  logic [PARTS-1:0]       ahead [PARTS];
  logic [BANKS-1:0]       target [PARTS];
  logic [8:0]             bank_word [PARTS];
  logic [7:0]             centre_mask [PARTS];
  logic [LANES-1:0][31:0] centre_data;
  logic                   centre_half;
  logic                   centre_empty;
  logic                   conflict;
  logic                   stall;

  logic [PARTS-1:0]       issued;
  logic [PARTS-1:0]       part_issued;
  logic                   conflict_left;

  // owners and parts are issued by the same rule, so a part leaves with its owner
  always_comb begin
    conflict_left = 1'b0;
    for (int k = 0; k < PARTS; k++) begin
      logic blocked, part_blocked, followed;
      blocked = 1'b0;
      part_blocked = 1'b0;
      followed = 1'b0;
      for (int j = 0; j < k; j++) blocked |= pending[j] && same_bank[k][j];
      for (int j = k + 1; j < PARTS; j++) followed |= pending[j] && same_bank[j][k];
      for (int j = 0; j < PARTS; j++) part_blocked |= pending[j] && ahead[k][j];
      issued[k] = pending[k] && !blocked && !stall;
      part_issued[k] = part_pending[k] && !part_blocked && !stall;

      // two owners of one bank are left after an issue when the bank had three
      conflict_left |= pending[k] && blocked && followed;
    end
  end

  // conflict and empty are kept one cycle ahead, so the hold decision is one
  // LUT from registers; it enables about 900 flip-flops
  assign advance = lane_valid && !conflict && (centre_empty || !stall);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      part_pending <= '0;
      centre_empty <= 1'b1;
      conflict <= 1'b0;
    end else if (advance) begin
      pending <= owner_next;
      part_pending <= part_valid;
      centre_empty <= 1'b0;
      conflict <= conflict_next;
    end else if (!stall) begin
      pending <= pending & ~issued;
      part_pending <= part_pending & ~part_issued;
      centre_empty <= !conflict;
      conflict <= conflict_left;
    end
    if (advance) begin
      same_bank <= same_bank_next;
      ahead <= ahead_next;
      target <= target_next;
      for (int k = 0; k < PARTS; k++) begin
        bank_word[k] <= part_word[k][12:4];
        centre_mask[k] <= part_mask[k];
      end
      centre_data <= rotated;
      centre_half <= lane_half;
    end
  end

`ifndef SYNTHESIS
  // a part leaves exactly when its owner does, and a bank takes one word a cycle
  logic [PARTS-1:0] centre_member [PARTS];

  always_ff @(posedge clk) if (advance) centre_member <= member;

  always_ff @(posedge clk)
    if (!rst)
      for (int k = 0; k < PARTS; k++)
        for (int j = 0; j < PARTS; j++) begin
          if (pending[k] && centre_member[k][j])
            assert (part_pending[j] && part_issued[j] == issued[k])
              else $error("crossbar: part %0d and its owner %0d issued apart", j, k);
          if (part_issued[k] && part_issued[j] && target[k] == target[j])
            assert (bank_word[k] == bank_word[j])
              else $error("crossbar: parts %0d and %0d give bank %0d two words", k, j, $clog2(target[k]));
        end
`endif

  // port of each bank: word, byte mask and the lane that supplies each byte
  typedef struct packed {
    logic                  valid;
    logic [8:0]            word;
    logic [7:0]            mask;
    logic [7:0][1:0]       source;
  } port_t;

  port_t port_next [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      port_next[b] = '0;
      for (int k = 0; k < PARTS; k++)
        if (part_issued[k] && target[k][b]) begin
          port_next[b].valid = 1'b1;
          port_next[b].word |= bank_word[k];
          port_next[b].mask |= centre_mask[k];
          for (int l = 0; l < 8; l++)
            if (centre_mask[k][l]) port_next[b].source[l] |= 2'(k / 2);
        end
    end
  end

  // port registers, lane data copied once for each RAM row
  localparam int RAM_ROWS = 4;
  localparam int ROW_BANKS = BANKS / RAM_ROWS;

  port_t                  port [BANKS];
  logic [BANKS-1:0]       port_half;
  logic [LANES-1:0][31:0] head_data [RAM_ROWS];

  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++) begin
      port[b] <= port_next[b];
      if (rst) port[b].valid <= 1'b0;
    end

  // Equal registers are kept apart by a keep on each process of their own,
  // since yosys merges equal flip-flops whatever their names. The half is the
  // same in every port, and a merged copy of it or of the lane data would run
  // to all 16 banks over the four RAM rows.
  for (genvar b = 0; b < BANKS; b++) begin : half_copy
    (* keep *) always_ff @(posedge clk) port_half[b] <= centre_half;
  end

  for (genvar r = 0; r < RAM_ROWS; r++) begin : row_copy
    logic [LANES-1:0][31:0] port_copy, head_copy;

    (* keep *) always_ff @(posedge clk) port_copy <= centre_data;
    always_ff @(posedge clk) head_copy <= port_copy;

    assign head_data[r] = head_copy;
  end

  // the bank forms its forwarding matches from the port a cycle ahead
  always_comb
    for (int b = 0; b < BANKS; b++) bank_next[b] = '{port[b].valid, port_half[b], port[b].word, port[b].mask};

  // the egress holds the centre for a cycle to read a half that is still filling
  always_ff @(posedge clk) stall <= !rst && hold;

  // a set is done in the cycle that issues its last pending owners
  always_ff @(posedge clk) set_done <= !rst && !centre_empty && !stall && !conflict;

  // Each bank takes its head every cycle and the centre issues at most one
  // write per bank a cycle, so the head is a register, not a queue. The head
  // keeps the byte sources, and its bytes are selected from a second copy of
  // the lane data, one cycle behind the first.
  typedef struct packed {
    logic            valid;
    logic            partial;
    logic            half;
    logic [8:0]      word;
    logic [7:0]      mask;
    logic [7:0][1:0] source;
  } head_t;

  head_t                  head [BANKS];

  // The bank registers a copy of the head's tag for its compares, so each head
  // is kept apart from that copy in a block of its own. A keep on a process
  // that writes an unpacked array element does not reach the flip-flops.
  for (genvar b = 0; b < BANKS; b++) begin : head_register
    head_t kept;

    (* keep *) always_ff @(posedge clk) begin
      kept <= '{port[b].valid, port[b].valid && port[b].mask != 8'hFF, port_half[b], port[b].word,
                port[b].mask, port[b].source};
      if (rst) kept.valid <= 1'b0;
      if (rst) kept.partial <= 1'b0;
    end

    assign head[b] = kept;
  end

  // bytes outside the mask carry no meaning, the bank ignores them
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b].valid = head[b].valid;
      bank_write[b].half = head[b].half;
      bank_write[b].word = head[b].word;
      bank_write[b].mask = head[b].mask;
      for (int l = 0; l < 8; l++)
        bank_write[b].data[8*l +: 8] = head_data[b / ROW_BANKS][head[b].source[l]][8*(l%4) +: 8];
      bank_partial[b] = head[b].partial;
    end
  end

  // idle
  always_ff @(posedge clk) begin
    logic busy;
    busy = take || skid_valid || lane_valid || !centre_empty || bank_idle != '1;
    for (int b = 0; b < BANKS; b++) busy |= port[b].valid || head[b].valid;
    crossbar_idle <= !rst && !busy;
  end

endmodule
