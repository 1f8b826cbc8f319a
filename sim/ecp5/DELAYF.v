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
    due[tail] = $time + tap * TAP_PS;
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

  assign CFLAG = (!DIRECTION && tap == 127) || (DIRECTION && tap == 0);

endmodule
