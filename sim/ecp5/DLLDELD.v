`timescale 1ps/1ps
// Delays A by a quarter of its own measured period once DDRDEL is high, plus
// TAP_PS for each net MOVE step.
module DLLDELD (
  input  A,
  input  DDRDEL,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);
  parameter TAP_PS = 25;

  time    last_rise;
  time    period;
  integer offset;

  initial begin
    last_rise = 0;
    period = 0;
    offset = 0;
    Z = 1'b0;
  end

  always @(posedge A) begin
    if (last_rise != 0) period = $time - last_rise;
    last_rise = $time;
  end

  always @(negedge LOADN) offset = 0;

  always @(posedge MOVE)
    if (LOADN) offset = DIRECTION ? offset - 1 : offset + 1;

  always @(A) Z <= #((DDRDEL ? period / 4 : 0) + (offset > 0 ? offset * TAP_PS : 0)) A;

  assign CFLAG = 1'b0;

endmodule
