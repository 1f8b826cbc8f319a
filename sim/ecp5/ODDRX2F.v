`timescale 1ps/1ps
// Sends D0, D1, D2, D3 of the word taken on the previous SCLK rising edge, one
// bit on each ECLK edge, starting at the ECLK rising edge that SCLK follows.
// SCLK is expected to lag ECLK slightly, as the CLKDIVF model makes it.
module ODDRX2F (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output reg Q
);
  parameter GSR = "ENABLED";

  reg [3:0] taken;
  reg [3:0] shifting;

  initial begin
    taken = 4'd0;
    shifting = 4'd0;
    Q = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) taken <= 4'd0;
    else     taken <= {D3, D2, D1, D0};

  always @(posedge ECLK)
    if (RST) begin
      Q <= 1'b0;
    end else if (!SCLK) begin
      Q <= taken[0];
      shifting <= taken >> 1;
    end else begin
      Q <= shifting[0];
      shifting <= shifting >> 1;
    end

  always @(negedge ECLK)
    if (RST) begin
      Q <= 1'b0;
    end else begin
      Q <= shifting[0];
      shifting <= shifting >> 1;
    end

endmodule
