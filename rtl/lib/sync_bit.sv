module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic in,
  output logic out
);

  // power-up value, for the synchronizers whose reset is tied off
  (* async_reg = "true" *)
  logic [1:0] stages = {2{RESET_VALUE}};

  always_ff @(posedge clk)
    if (rst) stages <= {2{RESET_VALUE}};
    else     stages <= {stages[0], in};

  assign out = stages[1];

endmodule
