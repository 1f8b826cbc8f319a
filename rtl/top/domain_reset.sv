// asserts at once, even with the clock stopped, and releases at least CYCLES
// clock cycles after the request has gone
module domain_reset #(
  parameter int CYCLES = 16
) (
  input  logic clk,
  input  logic request,
  output logic rst
);

  logic held;

  reset_sync synchronizer (
    .clk     (clk),
    .rst_in  (request),
    .rst_out (held)
  );

  logic [$clog2(CYCLES)-1:0] count;

  always_ff @(posedge clk or posedge held)
    if (held) begin
      count <= '1;
      rst   <= 1'b1;
    end else if (count != '0) begin
      count <= count - 1'b1;
    end else begin
      rst <= 1'b0;
    end

endmodule
