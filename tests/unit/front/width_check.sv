// each output is high when the parser's rewritten width code or one-word
// test equals the expression it replaced
module width_check (
  input  logic [6:0]  descriptor,
  input  logic [11:0] rows,
  output logic        width_equal,
  output logic        single_equal
);

  // wide width from the stored code, width / 4 - 1 before, width / 4 mod 16 now
  logic [3:0] code_before, code_now;
  logic [6:0] width_before, width_now;
  assign code_before = 4'((descriptor >> 2) - 7'd1);
  assign width_before = {code_before + 5'd1, 2'b00};
  assign code_now = descriptor[5:2];
  assign width_now = {code_now == 4'd0, code_now, 2'b00};
  assign width_equal = width_now == width_before;

  // a wide section of one word, from its rounded word count and from the
  // product, which stays below 2^18 for a 12-bit row count
  logic [18:0] product;
  logic        single_before, single_now;
  assign product = 19'(rows) * 19'(width_now);
  assign single_before = 14'((product + 19'd15) >> 4) == 14'd1;
  assign single_now = product[18:5] == '0 && (product[4] ? product[3:0] == 4'd0 : product[3:0] != 4'd0);
  assign single_equal = single_now == single_before;

endmodule
