`timescale 1ps/1ps
// Divide by two, held low in RST. The output follows the input rising edge by
// 1 ps so that the gearing models see a defined order of edges. ALIGNWD skips
// one input cycle.
module CLKDIVF (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output reg CDIVX
);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  reg align_seen;

  initial begin
    CDIVX = 1'b0;
    align_seen = 1'b0;
    if (DIV != "2.0") begin
      $display("CLKDIVF model: DIV %s not modelled", DIV);
      $finish;
    end
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX <= 1'b0;
      align_seen <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (!(ALIGNWD && !align_seen))
        CDIVX <= #1 ~CDIVX;
    end

endmodule
