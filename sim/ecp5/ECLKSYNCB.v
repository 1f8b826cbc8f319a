`timescale 1ps/1ps
// STOP takes effect while the clock is low, so no pulse is cut short
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  reg stopped;

  initial stopped = 1'b0;

  always @(ECLKI or STOP)
    if (!ECLKI) stopped = STOP;

  assign ECLKO = ECLKI & !stopped;

endmodule
