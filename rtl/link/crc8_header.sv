// header check over bits 63:8 of a frame header, bit 63 first
module crc8_header (
  input  logic [55:0] bits,
  output logic [7:0]  check
);

  function automatic logic [7:0] step(input logic [55:0] value);
    logic [7:0] c;
    c = '0;
    for (int i = 55; i >= 0; i--)
      c = {c[6:0], 1'b0} ^ ((c[7] ^ value[i]) ? 8'h07 : 8'h00);
    return c;
  endfunction

  // row i at [i*56 +: 56]
  function automatic logic [8*56-1:0] matrix();
    logic [8*56-1:0] m;
    logic [7:0] column;
    m = '0;
    for (int j = 0; j < 56; j++) begin
      column = step(56'h1 << j);
      for (int i = 0; i < 8; i++) m[i*56 + j] = column[i];
    end
    return m;
  endfunction

  localparam logic [8*56-1:0] MASK = matrix();

  always_comb
    for (int i = 0; i < 8; i++)
      check[i] = ^(bits & MASK[i*56 +: 56]);

endmodule
