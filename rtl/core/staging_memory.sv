module staging_memory
  import c2r_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             fill_half,
  input  chunk_t           chunk [LANES],
  output logic             crossbar_ready,
  output logic             crossbar_idle,
  input  logic             crossbar_hold,
  output logic             set_done,

  input  bank_read_t       bank_read [BANKS],
  output bank_data_t       bank_data [BANKS],

  input  logic             sweep_start,
  input  logic             sweep_half,
  input  logic [8:0]       sweep_top,
  output logic [BANKS-1:0] sweep_busy,

  output logic [BANKS-1:0] read_error,
  output logic [BANKS-1:0] read_error_uncorrectable,
  output logic [BANKS-1:0] read_error_half,
  output logic [8:0]       read_error_word [BANKS]
);

  localparam int PAIRS = BANKS / 2;

  bank_write_t      bank_write [BANKS];
  logic [BANKS-1:0] bank_partial;
  bank_next_t       bank_next [BANKS];
  logic [BANKS-1:0] bank_idle;
  logic [71:0]      read_word [BANKS];
  bank_read_t       read_taken [BANKS];

  crossbar crossbar (
    .clk,
    .rst,
    .fill_half,
    .chunk,
    .crossbar_ready,
    .crossbar_idle,
    .hold           (crossbar_hold),
    .set_done,
    .bank_write,
    .bank_partial,
    .bank_next,
    .bank_idle
  );

  // sweep command, one copy for each RAM row
  // The copies are kept apart on processes of their own, since yosys merges
  // equal flip-flops and one copy would run to all 16 banks.
  localparam int RAM_ROWS = 4;
  localparam int ROW_BANKS = BANKS / RAM_ROWS;

  logic       row_sweep_start [RAM_ROWS];
  logic       row_sweep_half [RAM_ROWS];
  logic [8:0] row_sweep_top [RAM_ROWS];

  for (genvar r = 0; r < RAM_ROWS; r++) begin : sweep_copy
    logic       start_copy, half_copy;
    logic [8:0] top_copy;

    (* keep *) always_ff @(posedge clk) begin
      start_copy <= !rst && sweep_start;
      half_copy  <= sweep_half;
      top_copy   <= sweep_top;
    end

    assign row_sweep_start[r] = start_copy;
    assign row_sweep_half[r]  = half_copy;
    assign row_sweep_top[r]   = top_copy;
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    staging_bank staging_bank (
      .clk,
      .rst,
      .write                   (bank_write[b]),
      .write_partial           (bank_partial[b]),
      .write_next              (bank_next[b]),
      .idle                    (bank_idle[b]),
      .read                    (bank_read[b]),
      .read_word               (read_word[b]),
      .read_taken              (read_taken[b]),
      .sweep_start             (row_sweep_start[b / ROW_BANKS]),
      .sweep_half              (row_sweep_half[b / ROW_BANKS]),
      .sweep_top               (row_sweep_top[b / ROW_BANKS]),
      .sweep_busy              (sweep_busy[b])
    );
  end

  // The egress reads one bank pair a cycle, so each parity gets one shared
  // decoder. The read of each parity is picked from the banks' own registered
  // reads and kept until its code word returns. A bank returns zero when it
  // was not read.
  logic        read_valid [2];
  logic [2:0]  read_index [2];
  logic        read_half [2];
  logic [8:0]  read_address [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [2:0] index;
      logic       half;
      logic [8:0] address;
      logic       valid;
      valid = 1'b0;
      index = '0;
      half = 1'b0;
      address = '0;
      for (int k = 0; k < PAIRS; k++)
        if (read_taken[2*k + p].valid) begin
          valid = 1'b1;
          index |= 3'(k);
          half |= read_taken[2*k + p].half;
          address |= read_taken[2*k + p].word;
        end
      read_valid[p] <= !rst && valid;
      read_index[p] <= index;
      read_half[p] <= half;
      read_address[p] <= address;
    end
  end

  logic [71:0] pair_word [2];
  logic        pair_valid [2];
  logic [2:0]  pair_index [2];
  logic        pair_half [2];
  logic [8:0]  pair_address [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [71:0] word;
      word = '0;
      for (int k = 0; k < PAIRS; k++) word |= read_word[2*k + p];
      pair_word[p] <= word;
      pair_valid[p] <= !rst && read_valid[p];
      pair_index[p] <= read_index[p];
      pair_half[p] <= read_half[p];
      pair_address[p] <= read_address[p];
    end
  end

  // decode in two steps
  logic [63:0] check_data [2];
  logic [7:0]  syndrome [2];
  logic        check_valid [2];
  logic [2:0]  check_index [2];
  logic        check_half [2];
  logic [8:0]  check_address [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      check_data[p] <= pair_word[p][63:0];
      syndrome[p] <= secded_pkg::syndrome_of(pair_word[p]);
      check_valid[p] <= !rst && pair_valid[p];
      check_index[p] <= pair_index[p];
      check_half[p] <= pair_half[p];
      check_address[p] <= pair_address[p];
    end
  end

  bank_data_t decoded [2];
  logic       decoded_error [2];
  logic [2:0] decoded_index [2];
  logic       decoded_half [2];
  logic [8:0] decoded_address [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic uncorrectable;
      uncorrectable = secded_pkg::uncorrectable(syndrome[p]);
      decoded[p].valid <= !rst && check_valid[p];
      decoded[p].data <= secded_pkg::corrected_data(check_data[p], syndrome[p]);
      decoded[p].corrected <= syndrome[p] != 8'h00 && !uncorrectable;
      decoded[p].uncorrectable <= uncorrectable;
      decoded_error[p] <= syndrome[p] != 8'h00;
      decoded_index[p] <= check_index[p];
      decoded_half[p] <= check_half[p];
      decoded_address[p] <= check_address[p];
    end
  end

  // every bank of a parity sees its decoder, only the bank that was read sees valid
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic mine;
      mine = decoded_index[b % 2] == 3'(b / 2);
      bank_data[b] = decoded[b % 2];
      bank_data[b].valid = decoded[b % 2].valid && mine;
      read_error[b] = decoded[b % 2].valid && mine && decoded_error[b % 2];
      read_error_uncorrectable[b] = decoded[b % 2].uncorrectable;
      read_error_half[b] = decoded_half[b % 2];
      read_error_word[b] = decoded_address[b % 2];
    end
  end

`ifndef SYNTHESIS
  logic [BANKS-1:0] taken;

  always_comb for (int b = 0; b < BANKS; b++) taken[b] = read_taken[b].valid;

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (!rst) assert ($countones(taken & {PAIRS{p == 0 ? 2'b01 : 2'b10}}) <= 1)
        else $error("staging_memory: two banks of one parity read in one cycle");
`endif

endmodule
