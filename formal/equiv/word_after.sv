module word_after_miter (
  input  logic [12:0] x,
  input  logic [12:0] y,
  output logic        same
);

  function automatic logic word_after(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] sum, carry;
    sum = a ^ ~b;
    carry = {a[11:0] | ~b[11:0], 1'b0};
    return sum == carry;
  endfunction

  assign same = word_after(x, y) == (x == y + 13'd1);

endmodule
