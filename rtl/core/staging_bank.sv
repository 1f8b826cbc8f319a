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
  input  logic [8:0]       sweep_top,
  output logic             sweep_busy
);

  // Data bytes are written under byte enables and only the check bits are
  // read, changed and written back. Every byte of a half is zero when its
  // batch starts and is written once, and the code is linear, so a word's
  // check bits are the XOR of those of its writes.
  (* no_rw_check *) logic [63:0] half0_data [BANK_WORDS];
  (* no_rw_check *) logic [63:0] half1_data [BANK_WORDS];
  // yosys would map the check bits to LUT RAM, 64 cells for each half
  (* no_rw_check, ram_style = "block" *) logic [7:0] half0_check [BANK_WORDS];
  (* no_rw_check, ram_style = "block" *) logic [7:0] half1_check [BANK_WORDS];

  logic        data_write [2];
  logic [7:0]  data_lanes [2];
  logic [8:0]  data_address [2];
  logic [63:0] data_word [2];
  logic        data_read [2];
  logic [1:0][63:0] data_read_word;

  logic        check_write [2];
  logic [8:0]  check_write_address [2];
  logic [7:0]  check_word [2];
  logic        check_read [2];
  logic [8:0]  check_read_address [2];
  logic [1:0][7:0]  check_read_word;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++)
      if (data_write[0] && data_lanes[0][l]) half0_data[data_address[0]][8*l +: 8] <= data_word[0][8*l +: 8];
    if (data_read[0]) data_read_word[0] <= half0_data[read.word];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++)
      if (data_write[1] && data_lanes[1][l]) half1_data[data_address[1]][8*l +: 8] <= data_word[1][8*l +: 8];
    if (data_read[1]) data_read_word[1] <= half1_data[read.word];
  end

  always_ff @(posedge clk) begin
    if (check_write[0]) half0_check[check_write_address[0]] <= check_word[0];
    if (check_read[0]) check_read_word[0] <= half0_check[check_read_address[0]];
  end

  always_ff @(posedge clk) begin
    if (check_write[1]) half1_check[check_write_address[1]] <= check_word[1];
    if (check_read[1]) check_read_word[1] <= half1_check[check_read_address[1]];
  end

  // write pipeline: bytes written at the end of stage 0, check bits read as
  // the write enters stage 0 and written at the end of stage 2
  typedef struct packed {
    logic       valid;
    logic       half;
    logic [8:0] word;
    logic       partial;
    logic       forwarded;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       half;
    logic [8:0] word;
  } place_t;

  tag_t        tag0;
  place_t      tag1, tag2;
  logic        forwarded1;
  logic [1:0]  ahead0, ahead1;
  logic [1:0][63:0] bytes0;
  logic [7:0]  mask0;
  logic [7:0]  delta1, old1;
  logic [7:0]  check2, check3, check4;

  logic        partial;
  logic        next_partial;
  logic        head_valid, head_half, head_partial;
  logic [8:0]  head_word;
  logic        match0, match1, match2;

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
  // pipeline takes the older write's new check bits, because the RAM does
  // not hold them yet. The matches compare the next head with the head and
  // stages 0 and 1, a cycle early, so each leaves a flip-flop.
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

  // head: new bytes, one copy for each half, zero when the half is not
  // written, so a clear or sweep on the other half needs no gate
  always_ff @(posedge clk) begin
    if (rst) begin
      tag0 <= '0;
      tag1 <= '0;
      tag2 <= '0;
    end else begin
      tag0 <= '{head_valid, head_half, head_word, head_partial, match0 || match1 || match2};
      tag1 <= '{tag0.valid, tag0.half, tag0.word};
      tag2 <= tag1;
    end

    forwarded1 <= tag0.forwarded;
    ahead0 <= {match1, match0};
    ahead1 <= ahead0;
    mask0 <= write.mask;
    for (int h = 0; h < 2; h++)
      for (int l = 0; l < 8; l++)
        bytes0[h][8*l +: 8] <= write.valid && write.half == h[0] && write.mask[l] ? write.data[8*l +: 8] : 8'h00;
  end

  // stage 0: check bits of the new bytes, old check bits unless forwarded
  always_ff @(posedge clk) begin
    delta1 <= secded_pkg::check_bits(bytes0[0] | bytes0[1]);
    old1 <= tag0.partial && !tag0.forwarded ? check_read_word[tag0.half] : 8'h00;
  end

  // stage 1: the nearest older write of the word gives the old check bits
  always_ff @(posedge clk) begin
    logic [7:0] base;
    if (!forwarded1)    base = old1;
    else if (ahead1[0])  base = check2;
    else if (ahead1[1])  base = check3;
    else                 base = check4;
    check2 <= base ^ delta1;
    check3 <= check2;
    check4 <= check3;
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
  always_ff @(posedge clk)
    read_word <= read1.valid ? {check_read_word[read1.half], data_read_word[read1.half]} : 72'h0;

  // sweep, both halves after reset, or one half from sweep_top down to word 0
  logic [8:0] sweep_address;
  logic [1:0] sweep_halves;
  logic       sweep_last;

  // The sweep address counts down in LUTs, each bit toggling when the bits
  // below are all zero. A carry chain here set the delay to which synthesis
  // let every other cone of the bank grow. Counting down to word 0 keeps the
  // end test a compare with a constant, registered a cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_halves <= 2'b11;
      sweep_address <= 9'd511;
      sweep_last <= 1'b0;
    end else if (sweep_halves != 2'b00) begin
      for (int i = 0; i < 9; i++) sweep_address[i] <= sweep_address[i] ^ ~|(sweep_address & 9'((1 << i) - 1));
      sweep_last <= sweep_address == 9'd1;
      if (sweep_last) sweep_halves <= 2'b00;
    end else if (sweep_start) begin
      sweep_halves <= sweep_half ? 2'b10 : 2'b01;
      sweep_address <= sweep_top;
      sweep_last <= sweep_top == 9'd0;
    end
  end

  assign sweep_busy = sweep_halves != 2'b00;

  // port selection per half, cleared and swept words are zero
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      data_read[h] = read.valid && read.half == h[0];

      check_read[h] = 1'b0;
      check_read_address[h] = read.word;
      if (partial && write.half == h[0]) begin
        check_read[h] = 1'b1;
        check_read_address[h] = write.word;
      end else if (read.valid && read.half == h[0]) begin
        check_read[h] = 1'b1;
      end

      data_write[h] = 1'b0;
      data_lanes[h] = 8'hFF;
      data_address[h] = read1.word;
      data_word[h] = bytes0[h];
      if (tag0.valid && tag0.half == h[0]) begin
        data_write[h] = 1'b1;
        data_lanes[h] = mask0;
        data_address[h] = tag0.word;
      end else if (read1.valid && read1.half == h[0]) begin
        data_write[h] = 1'b1;
      end else if (sweep_halves[h]) begin
        data_write[h] = 1'b1;
        data_address[h] = sweep_address;
      end

      check_write[h] = 1'b0;
      check_write_address[h] = read1.word;
      check_word[h] = 8'h00;
      if (tag2.valid && tag2.half == h[0]) begin
        check_write[h] = 1'b1;
        check_write_address[h] = tag2.word;
        check_word[h] = check2;
      end else if (read1.valid && read1.half == h[0]) begin
        check_write[h] = 1'b1;
      end else if (sweep_halves[h]) begin
        check_write[h] = 1'b1;
        check_write_address[h] = sweep_address;
      end
    end
  end

  always_ff @(posedge clk) idle <= rst || !(head_valid || tag0.valid || tag1.valid);

`ifdef C2R_FAULT_INJECT
  task automatic flip_bit(input logic half, input logic [8:0] word, input int position);
    if (position < 64) begin
      if (half) half1_data[word][position] = !half1_data[word][position];
      else half0_data[word][position] = !half0_data[word][position];
    end else begin
      if (half) half1_check[word][position - 64] = !half1_check[word][position - 64];
      else half0_check[word][position - 64] = !half0_check[word][position - 64];
    end
  endtask

  function automatic logic [71:0] stored_word(input logic half, input logic [8:0] word);
    return half ? {half1_check[word], half1_data[word]} : {half0_check[word], half0_data[word]};
  endfunction
`endif

`ifndef SYNTHESIS
  // bytes of each word written since its last clear or sweep
  logic [7:0] written [2][BANK_WORDS];

  initial
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < BANK_WORDS; w++) written[h][w] = 8'h00;

  function automatic int words_written(input logic half);
    int count;
    count = 0;
    for (int w = 0; w < BANK_WORDS; w++) if (written[half][w] != 8'h00) count++;
    return count;
  endfunction

  function automatic int highest_written(input logic half);
    int highest;
    highest = -1;
    for (int w = 0; w < BANK_WORDS; w++) if (written[half][w] != 8'h00) highest = w;
    return highest;
  endfunction

  always_ff @(posedge clk)
    for (int h = 0; h < 2; h++)
      if (data_write[h]) written[h][data_address[h]] <= data_lanes[h] == 8'hFF && !(tag0.valid && tag0.half == h[0])
                                                        ? 8'h00 : written[h][data_address[h]] | data_lanes[h];

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int h = 0; h < 2; h++)
        assert (!(tag0.valid && tag0.half == h[0] && (written[h][tag0.word] & mask0) != 8'h00))
          else $error("staging_bank: a byte of word %0d of half %0d written twice", tag0.word, h);
      assert (!(partial && read.valid && write.half == read.half))
        else $error("staging_bank: write and egress read on one half");
      assert (!(tag0.valid && read1.valid && tag0.half == read1.half))
        else $error("staging_bank: byte write and clear on one half");
      assert (!(tag2.valid && read1.valid && tag2.half == read1.half))
        else $error("staging_bank: check bit write and clear on one half");
      assert (!(write.valid && sweep_halves[write.half]))
        else $error("staging_bank: write to a half being swept");
    end
  end
`endif

endmodule
