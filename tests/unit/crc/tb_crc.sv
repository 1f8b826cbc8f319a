module tb_crc;

  `include "check.svh"

  // software references, bit serial
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    return c;
  endfunction

  function automatic logic [7:0] crc8_bits(input logic [55:0] bits);
    logic [7:0] c;
    c = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      logic top;
      top = c[7] ^ bits[i];
      c = {c[6:0], 1'b0};
      if (top) c ^= 8'h07;
    end
    return c;
  endfunction

  function automatic logic [7:0] crc8_bytes(input byte unsigned text [], input int count);
    logic [7:0] c;
    c = 8'h00;
    for (int n = 0; n < count; n++)
      for (int i = 7; i >= 0; i--) begin
        logic top;
        top = c[7] ^ text[n][i];
        c = {c[6:0], 1'b0};
        if (top) c ^= 8'h07;
      end
    return c;
  endfunction

  // units
  logic [31:0] word_crc_in, word_crc_out;
  logic [63:0] word_data;
  logic [31:0] byte_crc_in, byte_crc_out;
  logic [7:0]  byte_data;
  logic [55:0] header_bits;
  logic [7:0]  header_check;

  crc32_word #(.BYTES(8)) word_crc (
    .crc_in  (word_crc_in),
    .data    (word_data),
    .crc_out (word_crc_out)
  );

  crc32_word #(.BYTES(1)) byte_crc (
    .crc_in  (byte_crc_in),
    .data    (byte_data),
    .crc_out (byte_crc_out)
  );

  crc8_header header_crc (
    .bits  (header_bits),
    .check (header_check)
  );

  // one 64-bit step of the unit, as the link chains it
  task automatic word_step(input logic [31:0] crc, input logic [63:0] data, output logic [31:0] result);
    word_crc_in = crc;
    word_data = data;
    #1;
    result = word_crc_out;
  endtask

  initial begin : main
    automatic byte unsigned text [] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    automatic logic [31:0] expected, got;
    automatic logic [63:0] word;

    begin_case("software references on 123456789");
    expected = 32'hFFFF_FFFF;
    foreach (text[n]) expected = crc32_byte(expected, text[n]);
    check((expected ^ 32'hFFFF_FFFF) == 32'hCBF4_3926, $sformatf("crc32 %h", expected ^ 32'hFFFF_FFFF));
    check(crc8_bytes(text, 9) == 8'hF4, $sformatf("crc8 %h", crc8_bytes(text, 9)));
    end_case();

    begin_case("crc32 check value through the 64-bit unit");
    word = '0;
    for (int n = 0; n < 8; n++) word[8*n +: 8] = text[n];
    word_step(32'hFFFF_FFFF, word, got);
    byte_crc_in = got;
    byte_data = text[8];
    #1;
    check((byte_crc_out ^ 32'hFFFF_FFFF) == 32'hCBF4_3926,
          $sformatf("got %h, want cbf43926", byte_crc_out ^ 32'hFFFF_FFFF));
    end_case();

    begin_case("crc32 of one zero word and one ones word");
    word_step(32'hFFFF_FFFF, 64'h0, got);
    expected = 32'hFFFF_FFFF;
    for (int n = 0; n < 8; n++) expected = crc32_byte(expected, 8'h00);
    check(got == expected, $sformatf("zero word got %h, want %h", got, expected));
    word_step(32'h0, 64'hFFFF_FFFF_FFFF_FFFF, got);
    expected = 32'h0;
    for (int n = 0; n < 8; n++) expected = crc32_byte(expected, 8'hFF);
    check(got == expected, $sformatf("ones word got %h, want %h", got, expected));
    end_case();

    begin_case("crc32 single steps, random state and data");
    for (int t = 0; t < 20000; t++) begin
      logic [31:0] seed;
      seed = $urandom;
      word = {$urandom, $urandom};
      word_step(seed, word, got);
      expected = seed;
      for (int n = 0; n < 8; n++) expected = crc32_byte(expected, word[8*n +: 8]);
      check(got == expected, $sformatf("crc %h data %h got %h want %h", seed, word, got, expected));
    end
    end_case();

    begin_case("crc32 single bits of data and state");
    for (int i = 0; i < 64; i++) begin
      word_step(32'h0, 64'h1 << i, got);
      expected = 32'h0;
      for (int n = 0; n < 8; n++) expected = crc32_byte(expected, 8'(64'h1 << i >> (8 * n)));
      check(got == expected, $sformatf("data bit %0d got %h want %h", i, got, expected));
    end
    for (int i = 0; i < 32; i++) begin
      word_step(32'h1 << i, 64'h0, got);
      expected = 32'h1 << i;
      for (int n = 0; n < 8; n++) expected = crc32_byte(expected, 8'h00);
      check(got == expected, $sformatf("state bit %0d got %h want %h", i, got, expected));
    end
    end_case();

    // a frame is a header, 0 to 64 payload words and the crc word
    begin_case("crc32 over random frames");
    for (int frame = 0; frame < 3000; frame++) begin
      int length;
      logic [63:0] crc_word, want_word;
      length = 1 + ($urandom % 65);
      got = 32'hFFFF_FFFF;
      expected = 32'hFFFF_FFFF;
      for (int w = 0; w < length; w++) begin
        word = {$urandom, $urandom};
        word_step(got, word, got);
        for (int n = 0; n < 8; n++) expected = crc32_byte(expected, word[8*n +: 8]);
      end
      crc_word = {got, ~got};
      want_word = {expected, ~expected};
      check(crc_word == want_word, $sformatf("frame %0d of %0d words: crc word %h want %h",
                                             frame, length, crc_word, want_word));
    end
    end_case();

    begin_case("crc8 header check, single bits");
    for (int i = 0; i < 56; i++) begin
      header_bits = 56'h1 << i;
      #1;
      check(header_check == crc8_bits(header_bits),
            $sformatf("bit %0d got %h want %h", i + 8, header_check, crc8_bits(header_bits)));
    end
    end_case();

    begin_case("crc8 header check on 1234567, bit 63 first");
    for (int n = 0; n < 7; n++) header_bits[55 - 8*n -: 8] = text[n];
    #1;
    check(header_check == crc8_bytes(text, 7), $sformatf("got %h want %h", header_check, crc8_bytes(text, 7)));
    end_case();

    begin_case("crc8 header check, random headers");
    for (int t = 0; t < 20000; t++) begin
      header_bits = 56'({$urandom, $urandom});
      #1;
      check(header_check == crc8_bits(header_bits),
            $sformatf("bits %h got %h want %h", header_bits, header_check, crc8_bits(header_bits)));
    end
    end_case();

    // a header with its check appended leaves a zero remainder
    begin_case("crc8 remainder of a checked header is zero");
    for (int t = 0; t < 2000; t++) begin
      logic [63:0] header;
      header_bits = {4'hA, $urandom, 20'($urandom)};
      #1;
      header = {header_bits, header_check};
      begin
        logic [7:0] c;
        c = 8'h00;
        for (int i = 63; i >= 0; i--) begin
          logic top;
          top = c[7] ^ header[i];
          c = {c[6:0], 1'b0};
          if (top) c ^= 8'h07;
        end
        check(c == 8'h00, $sformatf("header %h remainder %h", header, c));
      end
    end
    end_case();

    finish_report();
  end

endmodule
