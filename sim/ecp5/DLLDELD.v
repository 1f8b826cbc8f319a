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

  // Each edge is queued with its due time and delivered by one process, so
  // pulses shorter than the delay survive in every simulator.
  time    due [0:63];
  reg     level [0:63];
  integer head;
  integer tail;
  event   queued;

  initial begin
    head = 0;
    tail = 0;
  end

  always @(A) begin
    due[tail] = $time + (DDRDEL ? period / 4 : 0) + (offset > 0 ? offset * TAP_PS : 0);
    if (head != tail && due[tail] < due[(tail + 63) % 64]) due[tail] = due[(tail + 63) % 64];
    level[tail] = A;
    tail = (tail + 1) % 64;
    -> queued;
  end

  always begin
    if (head == tail) @(queued);
    else begin
      if (due[head] > $time) #(due[head] - $time);
      Z = level[head];
      head = (head + 1) % 64;
    end
  end

  assign CFLAG = 1'b0;

endmodule
