`timescale 1ps/1ps
// Transport delay of TAP_PS per tap, 128 taps. LOADN low returns to
// DEL_VALUE, a MOVE rising edge steps one tap, up when DIRECTION is low.
module DELAYF (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  parameter TAP_PS = 25;

  integer tap;

  initial begin
    tap = DEL_VALUE;
    Z = 1'b0;
  end

  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && tap < 127) tap = tap + 1;
      else if (DIRECTION && tap > 0) tap = tap - 1;
    end

  always @(A) Z <= #(tap * TAP_PS) A;

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

endmodule
