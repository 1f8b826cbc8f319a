module staging_bank
  import c2r_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  bank_write_t      write,
  output logic             idle,

  input  bank_read_t       read,
  output bank_data_t       read_data,

  input  logic             sweep_start,
  input  logic             sweep_half,
  output logic             sweep_busy,

  output logic             rmw_error,
  output logic             rmw_error_uncorrectable,
  output logic             rmw_error_half,
  output logic [8:0]       rmw_error_word,
  output logic             read_error,
  output logic             read_error_uncorrectable,
  output logic             read_error_half,
  output logic [8:0]       read_error_word
);

  localparam int FORWARD_DEPTH = 5;
  localparam logic [7:0] POISON = 8'h03;

  typedef struct packed {
    logic        valid;
    logic        half;
    logic [8:0]  word;
    logic        poison;
    logic [63:0] data;
  } merged_t;

  // memory
  logic [71:0] half0 [BANK_WORDS];
  logic [71:0] half1 [BANK_WORDS];

  logic        read_enable [2];
  logic [8:0]  read_address [2];
  logic [71:0] read_word0, read_word1;
  logic        write_enable [2];
  logic [8:0]  write_address [2];
  logic [71:0] write_word [2];

  always_ff @(posedge clk) begin
    if (write_enable[0]) half0[write_address[0]] <= write_word[0];
    if (read_enable[0]) read_word0 <= half0[read_address[0]];
  end

  always_ff @(posedge clk) begin
    if (write_enable[1]) half1[write_address[1]] <= write_word[1];
    if (read_enable[1]) read_word1 <= half1[read_address[1]];
  end

  // write pipeline
  bank_write_t stage0, stage1, stage2, stage3;
  logic        partial0, partial1, partial2, partial3;
  logic [71:0] raw2;
  logic [63:0] word3;
  logic [7:0]  syndrome3;
  merged_t     recent [FORWARD_DEPTH];
  merged_t     merged;
  logic [71:0] encoded5;
  logic        write5, half5;
  logic [8:0]  address5;

  // egress read pipeline
  bank_read_t  read0, read1, read2, read3;
  logic [71:0] read_raw2;
  logic [63:0] read_word3;
  logic [7:0]  read_syndrome3;

  // sweep
  logic [8:0]  sweep_address;
  logic [1:0]  sweep_halves;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0 <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
      read0 <= '0;
      read1 <= '0;
      read2 <= '0;
      read3 <= '0;
      write5 <= 1'b0;
      for (int i = 0; i < FORWARD_DEPTH; i++) recent[i].valid <= 1'b0;
    end else begin
      stage0 <= write;
      stage1 <= stage0;
      stage2 <= stage1;
      stage3 <= stage2;
      read0 <= read;
      read1 <= read0;
      read2 <= read1;
      read3 <= read2;
      recent[0] <= merged;
      for (int i = 1; i < FORWARD_DEPTH; i++) recent[i] <= recent[i-1];
      write5 <= recent[0].valid;
    end

    partial1 <= partial0;
    partial2 <= partial1;
    partial3 <= partial2;
    raw2 <= stage1.half ? read_word1 : read_word0;
    word3 <= raw2[63:0];
    syndrome3 <= secded_pkg::syndrome_of(raw2);
    encoded5 <= secded_pkg::encode(recent[0].data) ^ {recent[0].poison ? POISON : 8'h00, 64'h0};
    half5 <= recent[0].half;
    address5 <= recent[0].word;

    read_raw2 <= read1.half ? read_word1 : read_word0;
    read_word3 <= read_raw2[63:0];
    read_syndrome3 <= secded_pkg::syndrome_of(read_raw2);
  end

  assign partial0 = stage0.valid && stage0.mask != 8'hFF;

  // correct, forward and merge
  logic        forwarded;
  logic [63:0] old_data;
  logic        old_poison;
  logic        old_uncorrectable;

  assign old_uncorrectable = secded_pkg::uncorrectable(syndrome3);

  always_comb begin
    forwarded = 1'b0;
    old_data = secded_pkg::corrected_data(word3, syndrome3);
    old_poison = old_uncorrectable;
    for (int i = FORWARD_DEPTH - 1; i >= 0; i--)
      if (recent[i].valid && recent[i].half == stage3.half && recent[i].word == stage3.word) begin
        forwarded = 1'b1;
        old_data = recent[i].data;
        old_poison = recent[i].poison;
      end

    merged.valid = stage3.valid;
    merged.half = stage3.half;
    merged.word = stage3.word;
    merged.poison = partial3 && old_poison;
    for (int b = 0; b < 8; b++)
      merged.data[8*b +: 8] = stage3.mask[b] ? stage3.data[8*b +: 8] : old_data[8*b +: 8];
  end

  always_ff @(posedge clk) begin
    rmw_error <= !rst && stage3.valid && partial3 && !forwarded && syndrome3 != 8'h00;
    rmw_error_uncorrectable <= old_uncorrectable;
    rmw_error_half <= stage3.half;
    rmw_error_word <= stage3.word;
  end

  // egress data and clear
  logic read_uncorrectable;

  assign read_uncorrectable = secded_pkg::uncorrectable(read_syndrome3);

  always_ff @(posedge clk) begin
    read_data.valid <= !rst && read3.valid;
    read_data.data <= secded_pkg::corrected_data(read_word3, read_syndrome3);
    read_data.corrected <= read_syndrome3 != 8'h00 && !read_uncorrectable;
    read_data.uncorrectable <= read_uncorrectable;
    read_error <= !rst && read3.valid && read_syndrome3 != 8'h00;
    read_error_uncorrectable <= read_uncorrectable;
    read_error_half <= read3.half;
    read_error_word <= read3.word;
  end

  // sweep both halves after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_halves <= 2'b11;
      sweep_address <= '0;
    end else if (sweep_halves != 2'b00) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == 9'd511) sweep_halves <= 2'b00;
    end else if (sweep_start) begin
      sweep_halves <= sweep_half ? 2'b10 : 2'b01;
      sweep_address <= '0;
    end
  end

  assign sweep_busy = sweep_halves != 2'b00;

  // port selection per half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      read_enable[h] = 1'b0;
      read_address[h] = read0.word;
      if (partial0 && stage0.half == h[0]) begin
        read_enable[h] = 1'b1;
        read_address[h] = stage0.word;
      end else if (read0.valid && read0.half == h[0]) begin
        read_enable[h] = 1'b1;
      end

      // cleared and swept words are zero, which is a valid code word
      write_enable[h] = 1'b0;
      write_address[h] = read1.word;
      write_word[h] = '0;
      if (write5 && half5 == h[0]) begin
        write_enable[h] = 1'b1;
        write_address[h] = address5;
        write_word[h] = encoded5;
      end else if (read1.valid && read1.half == h[0]) begin
        write_enable[h] = 1'b1;
      end else if (sweep_halves[h]) begin
        write_enable[h] = 1'b1;
        write_address[h] = sweep_address;
      end
    end
  end

  assign idle = !(stage0.valid || stage1.valid || stage2.valid || stage3.valid ||
                  recent[0].valid || write5);

`ifdef C2R_FAULT_INJECT
  task automatic flip_bit(input logic half, input logic [8:0] word, input int position);
    if (half) half1[word][position] = !half1[word][position];
    else half0[word][position] = !half0[word][position];
  endtask
`endif

`ifndef SYNTHESIS
  // a half serves either the write pipeline or the egress and sweep, never both
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(partial0 && read0.valid && stage0.half == read0.half))
        else $error("staging_bank: write and egress read on one half");
      assert (!(write5 && read1.valid && half5 == read1.half))
        else $error("staging_bank: write and clear on one half");
      assert (!(write.valid && sweep_halves[write.half]))
        else $error("staging_bank: write to a half being swept");
    end
  end
`endif

endmodule
