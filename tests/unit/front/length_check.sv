// each output is high when the length check of front_pkg equals the test it replaced
module length_check
  import front_pkg::*;
(
  input  logic [31:0]      finish,
  input  logic [31:0]      start,
  output logic             in_word_equal,
  output logic             across_words_equal
);

  // offset length, the borrow test of a row inside one word
  logic [32:0] length;
  assign length = {1'b0, finish} - {1'b0, start};
  assign in_word_equal = length_bad(finish, start) == (length[32:16] != '0);

  // offset length of lane 3, against the previous word's offset and its limit
  logic [32:0] limit;
  assign limit = {1'b0, start} + 33'd65535;
  assign across_words_equal = length_bad(finish, start) == ({1'b0, finish} < {1'b0, start} || {1'b0, finish} > limit);

endmodule
