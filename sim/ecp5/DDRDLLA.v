`timescale 1ps/1ps
// Locks eight clock cycles after RST falls. DDRDEL carries no code in this
// model; DLLDELD measures the clock itself and LOCK enables it.
module DDRDLLA (
  input  CLK,
  input  RST,
  input  UDDCNTLN,
  input  FREEZE,
  output DDRDEL,
  output reg LOCK,
  output DCNTL7,
  output DCNTL6,
  output DCNTL5,
  output DCNTL4,
  output DCNTL3,
  output DCNTL2,
  output DCNTL1,
  output DCNTL0
);
  parameter FORCE_MAX_DELAY = "NO";
  parameter GSR = "ENABLED";

  integer cycles;

  initial begin
    cycles = 0;
    LOCK = 1'b0;
  end

  always @(posedge CLK or posedge RST)
    if (RST) begin
      cycles <= 0;
      LOCK <= 1'b0;
    end else if (cycles < 8) begin
      cycles <= cycles + 1;
    end else begin
      LOCK <= 1'b1;
    end

  assign DDRDEL = LOCK;
  assign {DCNTL7, DCNTL6, DCNTL5, DCNTL4, DCNTL3, DCNTL2, DCNTL1, DCNTL0} = 8'd0;

endmodule
