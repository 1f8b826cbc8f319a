// Running CRC-32 (reflected 32'hEDB88320) over BYTES bytes, byte 0 in data[7:0]
// first. The caller seeds 32'hFFFF_FFFF and applies the final complement.
module crc32_word #(
  parameter int BYTES = 8
) (
  input  logic [31:0]          crc_in,
  input  logic [8*BYTES-1:0]   data,
  output logic [31:0]          crc_out
);

  localparam int BITS = 8 * BYTES;

  // each output bit is the parity of a fixed set of input bits, worked out
  // here by stepping unit vectors through the serial form
  function automatic logic [31:0] step(input logic [31:0] crc, input logic [BITS-1:0] bits);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < BITS; i++)
      c = (c >> 1) ^ ((c[0] ^ bits[i]) ? 32'hEDB8_8320 : 32'h0);
    return c;
  endfunction

  // row i of a matrix sits at [i*columns +: columns]
  function automatic logic [32*32-1:0] crc_matrix();
    logic [32*32-1:0] m;
    logic [31:0] column;
    m = '0;
    for (int j = 0; j < 32; j++) begin
      column = step(32'h1 << j, '0);
      for (int i = 0; i < 32; i++) m[i*32 + j] = column[i];
    end
    return m;
  endfunction

  function automatic logic [32*BITS-1:0] data_matrix();
    logic [32*BITS-1:0] m;
    logic [31:0] column;
    m = '0;
    for (int j = 0; j < BITS; j++) begin
      column = step('0, BITS'(1) << j);
      for (int i = 0; i < 32; i++) m[i*BITS + j] = column[i];
    end
    return m;
  endfunction

  localparam logic [32*32-1:0]   CRC_MASK  = crc_matrix();
  localparam logic [32*BITS-1:0] DATA_MASK = data_matrix();

  always_comb
    for (int i = 0; i < 32; i++)
      crc_out[i] = ^(crc_in & CRC_MASK[i*32 +: 32]) ^ ^(data & DATA_MASK[i*BITS +: BITS]);

endmodule
