// DELAYF taps and bit slips followed from the gearing controls, since the
// delay elements cannot be read back
module lane_status (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0]       delay_load_n,
  input  logic [15:0]       delay_move,
  input  logic [15:0]       align_word,
  input  logic              trained,
  output logic [15:0][16:0] lanes
);

  logic [15:0]      move_seen, align_seen;
  logic [15:0][6:0] taps;
  logic [15:0][1:0] slips;

  always_ff @(posedge clk)
    if (rst) begin
      move_seen  <= '0;
      align_seen <= '0;
      taps       <= '0;
      slips      <= '0;
    end else begin
      move_seen  <= delay_move;
      align_seen <= align_word;
      for (int lane = 0; lane < 16; lane++) begin
        if (!delay_load_n[lane])
          taps[lane] <= '0;
        else if (delay_move[lane] && !move_seen[lane] && taps[lane] != '1)
          taps[lane] <= taps[lane] + 1'b1;
        if (align_word[lane] && !align_seen[lane])
          slips[lane] <= slips[lane] + 1'b1;
      end
    end

  // the word delay of a lane is not visible outside the receiver and reads zero
  always_comb
    for (int lane = 0; lane < 16; lane++)
      lanes[lane] = {trained, 3'd0, 1'b0, 2'd0, slips[lane], 1'b0, taps[lane]};

endmodule
