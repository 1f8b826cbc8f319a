// asserts at once and releases on the third clock edge, so a stopped clock
// still sees its domain held in reset
module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [2:0] stages;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stages <= '1;
    else        stages <= {stages[1:0], 1'b0};

  assign rst_out = stages[2];

endmodule
