module word_after_miter
  import c2r_pkg::*;
(
  input  logic [12:0] x,
  input  logic [12:0] y,
  output logic        same
);

  assign same = word_after(x, y) == (x == y + 13'd1);

endmodule
