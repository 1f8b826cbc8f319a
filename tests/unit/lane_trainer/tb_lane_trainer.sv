// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
module tb_lane_trainer;

  `include "check.svh"

  localparam int PERIOD = 66;
  localparam int BURST  = 64;

  logic       clk;
  logic       rst;
  logic [3:0] nibble;

  // the delay line is not modelled, every tap sees the same clean bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic delay_load_n, delay_move;
  /* verilator lint_on UNUSEDSIGNAL */
  logic align_word, done, failed;

  initial clk = 1'b0;
  always #5 clk = !clk;

  // a short scan of four taps keeps each bring-up near 400 cycles
  lane_trainer #(.LANES(1), .TAPS(4), .WINDOW(32), .RUN(8), .SETTLE(16)) dut (
    .clk, .rst, .nibbles(nibble), .delay_load_n, .delay_move, .align_word, .done, .failed
  );

  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  // The line repeats 63 training words, the marker and two words whose nibble
  // on this lane is zero, as the header and check word of an idle frame can be.
  function automatic logic line_bit(input int position);
    int word;
    logic [3:0] value;
    if (position < 0) return 1'b0;
    word = (position / 4) % PERIOD;
    value = word < BURST - 1 ? 4'b0001 : word == BURST - 1 ? 4'b0011 : 4'b0000;
    return value[position % 4];
  endfunction

  // bit offset of the lane, and ALIGNWD taking each nibble one bit earlier
  int   offset;
  int   phase;
  int   words;
  logic align_before;

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) nibble[k] = line_bit(4 * (words + phase) + offset + k);
    words++;
  end

  always @(posedge clk) begin
    if (!rst && align_word && !align_before) offset--;
    align_before = rst ? 1'b0 : align_word;
  end

  // one bring-up from reset, with the line started `start_phase` words into its period
  task automatic bring_up(input int start_offset, input int start_phase, output bit finished, output int final_offset);
    int waited;
    rst = 1'b1;
    offset = start_offset + 4;
    phase = start_phase;
    words = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    waited = 0;
    while (!done && !failed && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    finished = done;
    final_offset = offset;
  endtask

  initial begin : main
    bit finished;
    int final_offset;
    int wrong;
    rst = 1'b1;
    offset = 4;
    phase = 0;
    words = 0;

    // the word boundary is right once the training nibble reads 4'b0001,
    // whichever word of the line a run of eight ends on
    for (int start = 0; start < 4; start++) begin
      begin_case($sformatf("word alignment from a bit offset of %0d at every phase of the line", start));
      wrong = 0;
      for (int p = 0; p < PERIOD; p++) begin
        bring_up(start, p, finished, final_offset);
        check(finished, $sformatf("phase %0d: lane not aligned after 4,000 cycles (failed %0b)", p, failed));
        final_offset = (final_offset % 4 + 4) % 4;
        if (finished && final_offset != 0) begin
          wrong++;
          check(0, $sformatf("phase %0d: lane done off the word boundary by %0d of 4 bits, training words read 4'b%04b", p,
                             final_offset, 4'b0001 << (4 - final_offset)));
        end
      end
      if (wrong > 0) $display("offset %0d: %0d of %0d phases aligned off the boundary", start, wrong, PERIOD);
      end_case();
    end

    finish_report();
  end

  initial begin
    wait (cycle >= 2_000_000);
    $display("MISS time-out after 2,000,000 cycles");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
