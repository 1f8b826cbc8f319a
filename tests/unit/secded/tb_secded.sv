// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
module tb_secded;
  import c2r_pkg::*;

  `include "check.svh"

  // the code as the staging memory chapter states it
  logic [7:0] column [72];
  logic [63:0] equation [8];

  initial begin : matrix
    automatic int next = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(value) == 3) begin
        column[next] = 8'(value);
        next = next + 1;
      end
    column[56] = 8'h1F;
    column[57] = 8'h3E;
    column[58] = 8'h7C;
    column[59] = 8'hF8;
    column[60] = 8'hF1;
    column[61] = 8'hE3;
    column[62] = 8'hC7;
    column[63] = 8'h8F;
    for (int j = 0; j < 8; j++) column[64 + j] = 8'h01 << j;
  end

  // check bit equations table
  function automatic logic [63:0] bits_of(input int list []);
    logic [63:0] mask;
    mask = '0;
    foreach (list[i]) mask[list[i]] = 1'b1;
    return mask;
  endfunction

  initial begin : table_rows
    equation[0] = bits_of('{0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 23, 26, 30, 35, 36, 38, 41, 45, 50, 56, 60, 61, 62, 63});
    equation[1] = bits_of('{0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 22, 24, 27, 31, 35, 37, 39, 42, 46, 51, 56, 57, 61, 62, 63});
    equation[2] = bits_of('{0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 21, 22, 25, 28, 32, 36, 37, 40, 43, 47, 52, 56, 57, 58, 62, 63});
    equation[3] = bits_of('{1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 23, 24, 25, 29, 33, 38, 39, 40, 44, 48, 53, 56, 57, 58, 59, 63});
    equation[4] = bits_of('{4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 26, 27, 28, 29, 34, 41, 42, 43, 44, 49, 54, 56, 57, 58, 59, 60});
    equation[5] = bits_of('{10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 30, 31, 32, 33, 34, 45, 46, 47, 48, 49, 55, 57, 58, 59, 60, 61});
    equation[6] = bits_of('{20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 50, 51, 52, 53, 54, 55, 58, 59, 60, 61, 62});
    equation[7] = bits_of('{35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 59, 60, 61, 62, 63});
  end

  function automatic logic [7:0] reference_check(input logic [63:0] data);
    logic [7:0] check_bits;
    for (int j = 0; j < 8; j++) check_bits[j] = ^(data & equation[j]);
    return check_bits;
  endfunction

  // decode of a stored word: {check, data}
  task automatic decode(input logic [71:0] word, output logic [63:0] data, output logic is_error, output logic is_uncorrectable);
    logic [7:0] syndrome;
    syndrome = secded_pkg::syndrome_of(word);
    data = secded_pkg::corrected_data(word[63:0], syndrome);
    is_error = syndrome != 8'h00;
    is_uncorrectable = secded_pkg::uncorrectable(syndrome);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // staging memory under test; the flag tests use the words of one bank
  localparam int BANK = 6;

  logic             clk;
  logic             rst;
  logic             fill_half;
  chunk_t           chunk [LANES];
  logic             crossbar_ready, crossbar_idle;
  bank_read_t       bank_read [BANKS];
  bank_data_t       bank_data [BANKS];
  logic [BANKS-1:0] sweep_busy;
  logic [BANKS-1:0] read_error, read_error_uncorrectable, read_error_half;
  logic [8:0]       read_error_word [BANKS];

  /* verilator lint_off UNUSEDSIGNAL */
  logic set_done;
  /* verilator lint_on UNUSEDSIGNAL */

  initial clk = 1'b0;
  always #5 clk = !clk;

  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  staging_memory dut (
    .clk, .rst,
    .fill_half, .chunk, .crossbar_ready, .crossbar_idle,
    .crossbar_hold (1'b0), .set_done,
    .bank_read, .bank_data,
    .sweep_start (1'b0), .sweep_half (1'b0), .sweep_top (9'd511), .sweep_busy,
    .read_error, .read_error_uncorrectable, .read_error_half, .read_error_word
  );

  // bank map of the specification
  function automatic logic [3:0] map_bank(input logic [12:0] w);
    return {w[3] ^ w[6] ^ w[9], w[2] ^ w[5] ^ w[8], w[1] ^ w[4] ^ w[11], w[0] ^ w[7] ^ w[10] ^ w[12]};
  endfunction

  logic [12:0] bank_words [$];

  initial
    for (int w = 0; w < HALF_WORDS; w++)
      if (map_bank(13'(w)) == 4'(BANK)) bank_words.push_back(13'(w));

  // event records, the testbench drives and samples on the falling edge
  int          other_events;
  int          read_events;
  logic        read_last_uncorrectable, read_last_half;
  logic [8:0]  read_last_word;

  always @(negedge clk) begin
    if (read_error[BANK]) begin
      read_events++;
      read_last_uncorrectable = read_error_uncorrectable[BANK];
      read_last_half = read_error_half[BANK];
      read_last_word = read_error_word[BANK];
    end
    for (int b = 0; b < BANKS; b++)
      if (b != BANK && read_error[b]) other_events++;
  end

  // one masked write of staging word w, cut into chunks of at most four bytes
  task automatic put(input logic half, input logic [12:0] w, input logic [63:0] data, input logic [7:0] mask);
    int lane;
    bit taking;
    lane = 0;
    for (int i = 0; i < LANES; i++) chunk[i] = '0;
    for (int l = 0; l < 8; l++) begin
      if (!mask[l]) continue;
      if (lane > 0 && chunk[lane - 1].address == {w, 3'b000} + 16'(l) - 16'(chunk[lane - 1].length) &&
          chunk[lane - 1].length < 3'd4) begin
        chunk[lane - 1].data[8 * int'(chunk[lane - 1].length) +: 8] = data[8*l +: 8];
        chunk[lane - 1].length++;
      end else begin
        chunk[lane] = '{valid: 1'b1, address: {w, 3'b000} + 16'(l), length: 3'd1, data: {24'h0, data[8*l +: 8]}};
        lane++;
      end
    end
    fill_half = half;
    forever begin
      taking = crossbar_ready;
      @(negedge clk);
      if (taking) break;
    end
    for (int i = 0; i < LANES; i++) chunk[i] = '0;
  endtask

  task automatic settle();
    int waited;
    waited = 0;
    while (!crossbar_idle && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(crossbar_idle, "crossbar not idle 100 cycles after a write");
  endtask

  // egress read, data taken 5 cycles after the read is presented
  task automatic fetch(input logic half, input logic [12:0] w, output bank_data_t result);
    bank_read[BANK] = '{valid: 1'b1, half: half, word: w[12:4]};
    @(negedge clk);
    bank_read[BANK] = '0;
    repeat (4) @(negedge clk);
    result = bank_data[BANK];
    check(result.valid, $sformatf("no bank_data 5 cycles after the read of %0d.%0d", half, w));
    @(negedge clk);
    check(!bank_data[BANK].valid, "bank_data valid for more than one cycle");
  endtask

  // a staging word of bank BANK, whose low bits only select the bank
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [71:0] stored(input logic half, input logic [12:0] w);
    return dut.bank[BANK].staging_bank.stored_word(half, w[12:4]);
  endfunction

  task automatic flip(input logic half, input logic [12:0] w, input int position);
    dut.bank[BANK].staging_bank.flip_bit(half, w[12:4], position);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin : main
    automatic logic [63:0] words [8];
    automatic logic [63:0] data, got;
    automatic logic is_error, is_uncorrectable;
    automatic bank_data_t result;

    words[0] = 64'h0;
    words[1] = 64'hFFFF_FFFF_FFFF_FFFF;
    words[2] = 64'h0123_4567_89AB_CDEF;
    words[3] = 64'hA5A5_5A5A_F00F_0FF0;
    for (int i = 4; i < 8; i++) words[i] = random_word();
    #1;

    // package functions
    begin_case("matrix columns are distinct, odd weight and match the equation table");
    for (int i = 0; i < 72; i++) begin
      check($countones(column[i]) % 2 == 1, $sformatf("column %0d weight", i));
      for (int k = 0; k < i; k++) check(column[i] != column[k], $sformatf("columns %0d and %0d equal", k, i));
    end
    for (int j = 0; j < 8; j++) begin
      check($countones(equation[j]) == 26, $sformatf("check bit %0d covers %0d bits", j, $countones(equation[j])));
      for (int i = 0; i < 64; i++)
        check(equation[j][i] == column[i][j], $sformatf("table row %0d bit %0d against column %h", j, i, column[i]));
    end
    end_case();

    begin_case("encode against the check bit equations");
    for (int i = 0; i < 64; i++) begin
      data = 64'h1 << i;
      check(secded_pkg::encode(data) == {reference_check(data), data}, $sformatf("walking one %0d", i));
    end
    for (int t = 0; t < 5000; t++) begin
      data = random_word();
      check(secded_pkg::encode(data) == {reference_check(data), data},
            $sformatf("data %h encoded %h want check %h", data, secded_pkg::encode(data), reference_check(data)));
    end
    check(secded_pkg::encode(64'h0) == 72'h0, "zero data encodes to the zero word");
    end_case();

    begin_case("clean words decode without error");
    for (int t = 0; t < 2000; t++) begin
      data = t < 8 ? words[t] : random_word();
      decode(secded_pkg::encode(data), got, is_error, is_uncorrectable);
      check(got == data && !is_error && !is_uncorrectable, $sformatf("data %h", data));
    end
    end_case();

    begin_case("every single-bit error of the 72-bit word corrected");
    for (int w = 0; w < 8; w++)
      for (int position = 0; position < 72; position++) begin
        logic [71:0] word;
        word = {reference_check(words[w]), words[w]} ^ (72'h1 << position);
        decode(word, got, is_error, is_uncorrectable);
        check(is_error && !is_uncorrectable && got == words[w],
              $sformatf("data %h bit %0d: got %h error %b uncorrectable %b", words[w], position, got, is_error, is_uncorrectable));
        check(secded_pkg::syndrome_of(word) == column[position],
              $sformatf("bit %0d syndrome %h want %h", position, secded_pkg::syndrome_of(word), column[position]));
      end
    end_case();

    begin_case("every double-bit error detected and left uncorrected");
    for (int w = 0; w < 4; w++)
      for (int first = 0; first < 72; first++)
        for (int second = first + 1; second < 72; second++) begin
          logic [71:0] word;
          word = {reference_check(words[w]), words[w]} ^ (72'h1 << first) ^ (72'h1 << second);
          decode(word, got, is_error, is_uncorrectable);
          check(is_error && is_uncorrectable && got == word[63:0],
                $sformatf("data %h bits %0d and %0d: got %h uncorrectable %b", words[w], first, second, got, is_uncorrectable));
        end
    end_case();

    begin_case("syndrome decoding table over all 256 syndromes");
    for (int s = 0; s < 256; s++) begin
      int match;
      logic [63:0] flipped;
      match = -1;
      for (int i = 0; i < 72; i++) if (column[i] == 8'(s)) match = i;
      flipped = match >= 0 && match < 64 ? 64'h1 << match : 64'h0;
      data = random_word();
      check(secded_pkg::corrected_data(data, 8'(s)) == (data ^ flipped), $sformatf("syndrome %h flips", s));
      check(secded_pkg::uncorrectable(8'(s)) == (s != 0 && match < 0), $sformatf("syndrome %h class", s));
    end
    end_case();

    // flags of a bank
    for (int i = 0; i < LANES; i++) chunk[i] = '0;
    for (int b = 0; b < BANKS; b++) bank_read[b] = '0;
    fill_half = 1'b0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (sweep_busy != '0) @(negedge clk);
    repeat (2) @(negedge clk);
    read_events = 0;

    begin_case("bank: single-bit errors corrected on egress read with flag and event");
    for (int position = 0; position < 72; position += 1) begin
      logic half;
      logic [12:0] word;
      half = 1'(position);
      word = bank_words[position * 7];
      data = words[position % 8] ^ 64'(position);
      put(half, word, data, 8'hFF);
      settle();
      check(stored(half, word) == {reference_check(data), data}, $sformatf("stored word at %0d.%0d", half, word));
      flip(half, word, position);
      read_events = 0;
      fetch(half, word, result);
      check(result.valid && result.data == data && result.corrected && !result.uncorrectable,
            $sformatf("bit %0d: data %h corrected %b uncorrectable %b", position, result.data, result.corrected, result.uncorrectable));
      repeat (2) @(negedge clk);
      check(read_events == 1 && !read_last_uncorrectable && read_last_half == half && read_last_word == word[12:4],
            $sformatf("bit %0d: %0d events, uncorrectable %b at %0d.%0d", position, read_events, read_last_uncorrectable, read_last_half, read_last_word));
      check(stored(half, word) == 72'h0, "word not cleared after the read");
    end
    end_case();

    begin_case("bank: double-bit error flagged uncorrectable on egress read");
    for (int t = 0; t < 40; t++) begin
      logic half;
      logic [12:0] word;
      int first, second;
      half = 1'(t);
      word = bank_words[100 + t];
      first = $urandom % 72;
      second = (first + 1 + $urandom % 71) % 72;
      data = random_word();
      put(half, word, data, 8'hFF);
      settle();
      flip(half, word, first);
      flip(half, word, second);
      read_events = 0;
      fetch(half, word, result);
      check(!result.corrected && result.uncorrectable, $sformatf("bits %0d %0d: corrected %b uncorrectable %b", first, second, result.corrected, result.uncorrectable));
      repeat (2) @(negedge clk);
      check(read_events == 1 && read_last_uncorrectable && read_last_half == half && read_last_word == word[12:4],
            $sformatf("bits %0d %0d: %0d events", first, second, read_events));
    end
    end_case();

    begin_case("bank: clean read raises no flag and no event");
    data = random_word();
    put(1'b0, bank_words[300], data, 8'hFF);
    settle();
    read_events = 0;
    fetch(1'b0, bank_words[300], result);
    repeat (2) @(negedge clk);
    check(result.data == data && !result.corrected && !result.uncorrectable && read_events == 0,
          $sformatf("data %h flags %b%b events %0d", result.data, result.corrected, result.uncorrectable, read_events));
    end_case();

    // Partial writes check nothing, so a flip stays until the egress read
    // unless a later write replaces its byte.
    begin_case("bank: flipped bit under partial writes, replaced or found by the egress read only");
    for (int position = 0; position < 72; position++) begin
      logic half;
      logic [12:0] word;
      logic [63:0] low, high;
      logic [71:0] want;
      logic replaced;
      half = 1'(position);
      word = bank_words[400];
      low = random_word();
      high = random_word();
      data = {high[63:32], low[31:0]};
      replaced = position >= 32 && position < 64;
      put(half, word, low, 8'h0F);
      settle();
      flip(half, word, position);
      read_events = 0;
      put(half, word, high, 8'hF0);
      settle();
      repeat (4) @(negedge clk);
      check(read_events == 0, $sformatf("bit %0d: %0d events while writing", position, read_events));
      want = {reference_check(data), data} ^ (replaced ? 72'h0 : 72'h1 << position);
      check(stored(half, word) == want, $sformatf("bit %0d: stored %h want %h", position, stored(half, word), want));
      fetch(half, word, result);
      repeat (2) @(negedge clk);
      check(result.data == data && result.corrected == !replaced && !result.uncorrectable,
            $sformatf("bit %0d: read %h flags %b%b, want %h", position, result.data, result.corrected, result.uncorrectable, data));
      check(read_events == (replaced ? 0 : 1) && (replaced || !read_last_uncorrectable && read_last_half == half &&
            read_last_word == word[12:4]), $sformatf("bit %0d: %0d events at the read", position, read_events));
    end
    end_case();

    begin_case("bank: two flipped bits under partial writes, the bits kept decide the flags");
    for (int t = 0; t < 60; t++) begin
      logic half;
      logic [12:0] word;
      logic [63:0] low, high, kept_data;
      logic [71:0] kept;
      int first, second;
      half = 1'(t);
      word = bank_words[410 + t % 8];
      first = $urandom % 72;
      second = (first + 1 + $urandom % 71) % 72;
      low = random_word();
      high = random_word();
      data = {high[63:32], low[31:0]};
      kept = '0;
      if (first < 32 || first >= 64) kept[first] = 1'b1;
      if (second < 32 || second >= 64) kept[second] = 1'b1;
      kept_data = kept[63:0];
      put(half, word, low, 8'h0F);
      settle();
      flip(half, word, first);
      flip(half, word, second);
      read_events = 0;
      put(half, word, high, 8'hF0);
      settle();
      repeat (4) @(negedge clk);
      check(read_events == 0, $sformatf("bits %0d %0d: %0d events while writing", first, second, read_events));
      check(stored(half, word) == ({reference_check(data), data} ^ kept),
            $sformatf("bits %0d %0d: stored %h", first, second, stored(half, word)));
      fetch(half, word, result);
      repeat (2) @(negedge clk);
      case ($countones(kept))
        0: check(result.data == data && !result.corrected && !result.uncorrectable && read_events == 0,
                 $sformatf("bits %0d %0d replaced: read %h flags %b%b, %0d events", first, second, result.data,
                           result.corrected, result.uncorrectable, read_events));
        1: check(result.data == data && result.corrected && !result.uncorrectable && read_events == 1 &&
                 !read_last_uncorrectable && read_last_half == half && read_last_word == word[12:4],
                 $sformatf("bits %0d %0d, one kept: read %h flags %b%b, %0d events", first, second, result.data,
                           result.corrected, result.uncorrectable, read_events));
        default: check(result.data == (data ^ kept_data) && !result.corrected && result.uncorrectable &&
                       read_events == 1 && read_last_uncorrectable && read_last_half == half &&
                       read_last_word == word[12:4],
                       $sformatf("bits %0d %0d kept: read %h flags %b%b, %0d events", first, second, result.data,
                                 result.corrected, result.uncorrectable, read_events));
      endcase
    end
    end_case();

    begin_case("bank: full write over flipped bits of a cleared word writes its own check bits");
    for (int t = 0; t < 24; t++) begin
      logic half;
      logic [12:0] word;
      int first, second;
      half = 1'(t);
      word = bank_words[420 + t % 4];
      first = t < 8 ? 64 + t : $urandom % 72;
      second = (first + 1 + $urandom % 71) % 72;
      flip(half, word, first);
      if (t >= 8) flip(half, word, second);
      read_events = 0;
      data = random_word();
      put(half, word, data, 8'hFF);
      settle();
      check(stored(half, word) == {reference_check(data), data},
            $sformatf("flips %0d %0d: stored %h", first, second, stored(half, word)));
      fetch(half, word, result);
      repeat (2) @(negedge clk);
      check(result.data == data && !result.corrected && !result.uncorrectable && read_events == 0,
            $sformatf("flips %0d %0d: read %h flags %b%b, %0d events", first, second, result.data, result.corrected,
                      result.uncorrectable, read_events));
    end
    check(other_events == 0, $sformatf("%0d error events from banks that were not touched", other_events));
    end_case();

    finish_report();
  end

  initial begin
    wait (cycle >= 200_000);
    $display("MISS time-out after 200,000 cycles");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
