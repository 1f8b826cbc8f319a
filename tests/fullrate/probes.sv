module fullrate_probe (
  input logic       clk,
  input logic       rst,
  input logic       pair_valid,
  input logic       pair_ready,
  input logic [3:0] parser_state,
  input logic       prefix_pending,
  input logic       walking,
  input logic       section_fixed,
  input logic       section_chunked,
  input logic       word_stall,
  input logic       bases_seen,
  input logic       chunk_word_room,
  input logic [3:0] chunk_valid,
  input logic       crossbar_ready,
  input logic       crossbar_hold,
  input logic       counts_valid,
  input logic       room,
  input logic       gate_open,
  input logic       egress_credit
);

  // These follow the order of state_e in batch_parser, which is local to it
  // and cannot be imported, so they must be moved with that order.
  localparam logic [3:0] IDLE   = 4'd0;
  localparam logic [3:0] NEXT   = 4'd3;
  localparam logic [3:0] FINISH = 4'd5;

  typedef enum int {
    CYCLES, TAKE, EMPTY, LANE_STALL, WAIT_BASES, CHUNKER_FULL, PREVIOUS_BASES, SECTION_CHANGE, FINISH_WAIT, HELD_OTHER,
    CROSSBAR_HELD, CROSSBAR_HOLD, GATE_CLOSED, EGRESS_BLOCKED, CHUNKED_WORDS, CHUNKED_CYCLES, COUNTERS
  } counter_e;

  // core_clk cycles by cause, counted up to the last pair taken
  longint running [COUNTERS];
  longint at_last_take [COUNTERS];
  bit     started = 0;

  logic take, held;
  assign take = pair_valid && pair_ready;
  assign held = pair_valid && !pair_ready;

  initial foreach (running[i]) begin
    running[i] = 0;
    at_last_take[i] = 0;
  end

  always @(posedge clk) begin
    if (!rst && take) started = 1;
    if (started) begin
      running[CYCLES]++;
      if (take) running[TAKE]++;
      if (!pair_valid) running[EMPTY]++;

      // why a waiting pair is not taken
      if (held && walking && section_fixed && word_stall) running[LANE_STALL]++;
      else if (held && walking && section_chunked && !bases_seen) running[WAIT_BASES]++;
      else if (held && walking && section_chunked && !chunk_word_room) running[CHUNKER_FULL]++;
      else if (held && parser_state == IDLE && prefix_pending) running[PREVIOUS_BASES]++;
      else if (held && parser_state == NEXT) running[SECTION_CHANGE]++;
      else if (held && parser_state == FINISH) running[FINISH_WAIT]++;
      else if (held) running[HELD_OTHER]++;

      if (|chunk_valid && !crossbar_ready) running[CROSSBAR_HELD]++;
      if (crossbar_hold) running[CROSSBAR_HOLD]++;
      if (counts_valid && room && !gate_open) running[GATE_CLOSED]++;
      if (!egress_credit) running[EGRESS_BLOCKED]++;
      if (pair_valid && walking && section_chunked) running[CHUNKED_CYCLES]++;
      if (take && walking && section_chunked) running[CHUNKED_WORDS]++;
      if (take) at_last_take = running;
    end
  end

  final begin
    counter_e name;
    string    line;
    line = "PROBE";
    name = name.first();
    for (int i = 0; i < COUNTERS; i++) begin
      line = {line, $sformatf(" %s %0d", name.name().tolower(), at_last_take[i])};
      name = name.next();
    end
    $display("%s", line);
  end

endmodule

bind c2r_top fullrate_probe probe (
  .clk             (core_clk),
  .rst             (core_rst),
  .pair_valid      (core.front_valid),
  .pair_ready      (core.front_ready),
  .parser_state    (core.front.parser.state),
  .prefix_pending  (core.front.parser.prefix_pending),
  .walking         (core.front.parser.walking),
  .section_fixed   (core.front.parser.section_fixed),
  .section_chunked (core.front.parser.section_chunked),
  .word_stall      (core.front.parser.word_stall),
  .bases_seen      (core.front.parser.bases_seen),
  .chunk_word_room (core.front.parser.chunk_word_room),
  .chunk_valid     ({core.lane_chunk[3].valid, core.lane_chunk[2].valid, core.lane_chunk[1].valid, core.lane_chunk[0].valid}),
  .crossbar_ready  (core.crossbar_ready),
  .crossbar_hold   (core.crossbar_hold),
  .counts_valid    (credits.counts_valid),
  .room            (credits.room),
  .gate_open       (credits.gate_open),
  .egress_credit   (credits.egress_credit)
);
