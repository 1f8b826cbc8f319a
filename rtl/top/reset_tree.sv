// Every copy is set with the domain reset and released one cycle after it.
// The keep stops yosys from merging the copies, so that each one can be
// placed beside the logic it resets and the long route from the domain's
// reset generator ends at a register.
module reset_tree #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst,
  output logic [COPIES-1:0] copies
);

  for (genvar copy = 0; copy < COPIES; copy++) begin : branches
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) copies[copy] <= 1'b1;
      else     copies[copy] <= 1'b0;
  end

endmodule
