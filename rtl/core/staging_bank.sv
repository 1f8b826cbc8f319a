module staging_bank
  import c2r_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  bank_write_t      write,
  input  logic             write_partial,
  input  bank_next_t       write_next,
  output logic             idle,

  input  bank_read_t       read,
  output logic [71:0]      read_word,
  output bank_read_t       read_taken,

  input  logic             sweep_start,
  input  logic             sweep_half,
  output logic             sweep_busy,

  output logic             rmw_error,
  output logic             rmw_error_uncorrectable,
  output logic             rmw_error_half,
  output logic [8:0]       rmw_error_word
);

  localparam logic [7:0] POISON = 8'h03;

  // no read ever uses a word on the edge that writes it, the write pipeline
  // forwards that case, so yosys must not add read-first logic around the EBR
  (* no_rw_check *) logic [71:0] half0 [BANK_WORDS];
  (* no_rw_check *) logic [71:0] half1 [BANK_WORDS];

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

  // write pipeline: the old word is read as the write enters stage 0 and the
  // merged word is written at the end of stage 2
  typedef struct packed {
    logic       valid;
    logic       half;
    logic [8:0] word;
    logic       partial;
    logic       forwarded;
  } tag_t;

  tag_t        tag0, tag1, tag2;
  logic [63:0] data0;
  logic [7:0]  mask0;
  logic [63:0] near1, near2, near3;
  logic [7:0]  near_mask1, near_mask2;
  logic        collided, near_poison;
  logic [7:0]  covered1;
  logic [63:0] base1;
  logic        poison1, poison2;
  logic [71:0] old1;

  logic        partial;
  logic        next_partial;
  logic        head_valid, head_half, head_partial;
  logic [8:0]  head_word;
  logic        match0, match1, match2;
  logic [63:0] bytes0;
  logic [7:0]  covered0;
  logic [63:0] merged;

  // the crossbar registers the partial flag with the write, so the RAM address does not wait for a mask test
  assign partial = write_partial;
  assign next_partial = write_next.valid && write_next.mask != 8'hFF;

  // The head's tag is registered again here from the crossbar's port, so the
  // crossbar's head drives only the RAM address and this copy stays beside
  // the compares. The keep stops yosys from merging the two.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_partial <= 1'b0;
    end else begin
      head_valid <= write_next.valid;
      head_partial <= next_partial;
    end
    head_half <= write_next.half;
    head_word <= write_next.word;
  end

  // A partial write that meets an older write of its word still in the
  // pipeline takes that write's bytes, because the RAM does not hold them yet.
  // The matches compare the next head with the head and stages 0 and 1, a
  // cycle early, so each leaves a flip-flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      match0 <= 1'b0;
      match1 <= 1'b0;
      match2 <= 1'b0;
    end else begin
      match0 <= next_partial && head_valid && head_half == write_next.half && head_word == write_next.word;
      match1 <= next_partial && tag0.valid && tag0.half == write_next.half && tag0.word == write_next.word;
      match2 <= next_partial && tag1.valid && tag1.half == write_next.half && tag1.word == write_next.word;
    end
  end

  always_comb begin
    bytes0 = data0 | near1 | near2 | near3;
    covered0 = mask0 | near_mask1 | near_mask2 | {8{collided}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      tag0 <= '{head_valid, head_half, head_word, head_partial, match0 || match1 || match2};
      tag1 <= tag0;
      tag2 <= tag1;
    end

    mask0 <= write.valid ? write.mask : 8'h00;
    for (int l = 0; l < 8; l++) data0[8*l +: 8] <= write.mask[l] ? write.data[8*l +: 8] : 8'h00;

    near1 <= match0 ? bytes0 : 64'h0;
    near_mask1 <= match0 ? covered0 : 8'h00;
    for (int l = 0; l < 8; l++) near2[8*l +: 8] <= match1 && covered1[l] ? base1[8*l +: 8] : 8'h00;
    near_mask2 <= match1 ? covered1 : 8'h00;

    // the write two ahead lands on the edge that reads the old word, so its
    // whole result is taken, less the bytes of the writes between
    collided <= match2;
    near_poison <= match2 && poison2;
    for (int l = 0; l < 8; l++)
      near3[8*l +: 8] <= match2 && !(write.mask[l] || match0 && covered0[l] || match1 && covered1[l])
                         ? merged[8*l +: 8] : 8'h00;
  end

  // stage 1: old word, nothing to read when the new bytes cover it
  // The bytes that stand unless corrected are chosen as the old word is
  // registered, so the correction is the last LUT of stage 1.
  logic [71:0] old0;

  assign old0 = tag0.partial && !collided ? (tag0.half ? read_word1 : read_word0) : 72'h0;

  always_ff @(posedge clk) begin
    covered1 <= covered0;
    poison1 <= near_poison;
    old1 <= old0;
    for (int l = 0; l < 8; l++) base1[8*l +: 8] <= covered0[l] ? bytes0[8*l +: 8] : old0[8*l +: 8];
  end

  // stage 1: old word corrected, new bytes placed over it
  logic [7:0]  syndrome1;
  logic        error1;
  logic [63:0] placed1;
  logic [63:0] written2 [2];
  logic [7:0]  syndrome2;
  logic        uncorrectable2, error2;
  logic        poison_kept2, exposed2;

  // Stage 1 and its syndrome trees are modules of their own, so that the
  // out-of-context flow maps them to their own depth, three LUT levels for the
  // trees and two for the correction. Mapped with the rest of the bank, stage 1
  // took six.
  staging_correction correction (
    .old      (old1),
    .base     (base1),
    .covered  (covered1),
    .syndrome (syndrome1),
    .error    (error1),
    .placed   (placed1)
  );

  // each half gets its own copy of the merged data, zero when the half is not
  // written by this pipeline, so a clear or sweep on the other half needs no gate
  always_ff @(posedge clk) begin
    merged <= placed1;
    for (int h = 0; h < 2; h++) written2[h] <= tag1.valid && tag1.half == h[0] ? placed1 : 64'h0;
    syndrome2 <= syndrome1;
    error2 <= error1;
    poison_kept2 <= poison1;
    exposed2 <= tag1.partial && covered1 != 8'hFF;
  end

  // the syndrome is registered before the uncorrectable test, which would
  // otherwise follow the syndrome trees in stage 1 and set its depth
  assign uncorrectable2 = secded_pkg::uncorrectable(syndrome2);
  assign poison2 = poison_kept2 || exposed2 && uncorrectable2;

  // stage 2: check bits
  logic [7:0] check2;

  always_comb check2 = secded_pkg::check_bits(merged) ^ (poison2 ? POISON : 8'h00);

  always_ff @(posedge clk) begin
    rmw_error <= !rst && tag2.valid && tag2.partial && !tag2.forwarded && error2;
    rmw_error_uncorrectable <= uncorrectable2;
    rmw_error_half <= tag2.half;
    rmw_error_word <= tag2.word;
  end

  // egress read, raw code word and clear one cycle later
  bank_read_t read1;

  assign read_taken = read1;

  // Every bank sees the same read half, so the keep stops yosys from merging
  // the 16 registers into one that drives all banks' read words.
  (* keep *) always_ff @(posedge clk)
    if (rst) read1 <= '0;
    else read1 <= read;

  // one word leaves the bank, the half chosen here, so the parity's OR
  // takes one word of each bank instead of one of each half
  always_ff @(posedge clk) read_word <= read1.valid ? (read1.half ? read_word1 : read_word0) : 72'h0;

  // sweep both halves after reset
  logic [8:0] sweep_address;
  logic [1:0] sweep_halves;

  // The sweep address counts in LUTs, each bit toggling when the bits below
  // are all ones. A carry chain here set the delay to which synthesis let
  // every other cone of the bank grow.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_halves <= 2'b11;
      sweep_address <= '0;
    end else if (sweep_halves != 2'b00) begin
      for (int i = 0; i < 9; i++) sweep_address[i] <= sweep_address[i] ^ (&(sweep_address | ~9'((1 << i) - 1)));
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
      read_address[h] = read.word;
      if (partial && write.half == h[0]) begin
        read_enable[h] = 1'b1;
        read_address[h] = write.word;
      end else if (read.valid && read.half == h[0]) begin
        read_enable[h] = 1'b1;
      end

      // cleared and swept words are zero, which is a valid code word
      write_enable[h] = 1'b0;
      write_address[h] = read1.word;
      write_word[h] = {8'h00, written2[h]};
      if (tag2.valid && tag2.half == h[0]) begin
        write_enable[h] = 1'b1;
        write_address[h] = tag2.word;
        write_word[h][71:64] = check2;
      end else if (read1.valid && read1.half == h[0]) begin
        write_enable[h] = 1'b1;
      end else if (sweep_halves[h]) begin
        write_enable[h] = 1'b1;
        write_address[h] = sweep_address;
      end
    end
  end

  always_ff @(posedge clk) idle <= rst || !(head_valid || tag0.valid || tag1.valid);

`ifdef C2R_FAULT_INJECT
  task automatic flip_bit(input logic half, input logic [8:0] word, input int position);
    if (half) half1[word][position] = !half1[word][position];
    else half0[word][position] = !half0[word][position];
  endtask
`endif

`ifndef SYNTHESIS
  // bytes written by the writes forwarded to stage 0, old bytes of a collision left out
  logic [7:0] owned0, owned1, owned2;
  logic [7:0] near_owned1, near_owned2, near_owned3;

  assign owned0 = mask0 | near_owned1 | near_owned2 | near_owned3;

  always_ff @(posedge clk) begin
    near_owned1 <= match0 ? owned0 : 8'h00;
    near_owned2 <= match1 ? owned1 : 8'h00;
    near_owned3 <= match2 ? owned2 : 8'h00;
    owned1 <= owned0;
    owned2 <= owned1;
  end

  // the OR of forwarded bytes is exact only because no byte of a word is written twice
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tag0.valid && (mask0 & (near_owned1 | near_owned2 | near_owned3)) != 8'h00))
        else $error("staging_bank: forwarded bytes overlap a write to word %0d", tag0.word);
      assert (!(partial && read.valid && write.half == read.half))
        else $error("staging_bank: write and egress read on one half");
      assert (!(tag2.valid && read1.valid && tag2.half == read1.half))
        else $error("staging_bank: write and clear on one half");
      assert (!(write.valid && sweep_halves[write.half]))
        else $error("staging_bank: write to a half being swept");
    end
  end
`endif

endmodule
