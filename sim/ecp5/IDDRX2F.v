`timescale 1ps/1ps
// Samples D on both ECLK edges and presents the last four bits on each SCLK
// rising edge, Q0 the oldest. A bit whose D changed inside the setup or hold
// window is replaced by a random value, so an eye search sees real edges.
// Each ALIGNWD pulse moves the word boundary one bit later.
module IDDRX2F (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);
  parameter GSR = "ENABLED";
  parameter SETUP_PS = 60;
  parameter HOLD_PS = 60;

  reg  [7:0] history;
  reg  [1:0] slip;
  reg        align_seen;
  time       last_change;
  time       last_edge;
  integer    index;
  reg [31:0] noise;

  initial begin
    history = 8'd0;
    slip = 2'd0;
    align_seen = 1'b0;
    last_change = 0;
    last_edge = 0;
    {Q3, Q2, Q1, Q0} = 4'd0;
  end

  always @(D) begin
    last_change = $time;
    if ($time - last_edge < HOLD_PS && last_edge != 0) begin
      noise = $random;
      history[0] <= noise[0];
    end
  end

  always @(ECLK) begin
    if (ECLK === 1'b1 || ECLK === 1'b0) begin
      last_edge = $time;
      noise = $random;
      if ($time - last_change < SETUP_PS)
        history <= {history[6:0], noise[0]};
      else
        history <= {history[6:0], D};
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      slip <= 2'd0;
      align_seen <= 1'b0;
      {Q3, Q2, Q1, Q0} <= 4'd0;
    end else begin
      align_seen <= ALIGNWD;
      if (ALIGNWD && !align_seen)
        slip <= slip + 2'd1;
      index = slip;
      Q0 <= history[index + 3];
      Q1 <= history[index + 2];
      Q2 <= history[index + 1];
      Q3 <= history[index];
    end
  end

endmodule
