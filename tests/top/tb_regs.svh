  // register and counter cases

  localparam real REG_CLOCK_NS     = 40.0;
  localparam real SCK_PERIOD_NS    = 160.0;
  localparam real SNAPSHOT_AGE_NS  = 1000.0;
  localparam real REG_RELEASE_NS   = 2000.0;
  localparam logic [31:0] CARD_ID  = 32'hC2E0_0101;

  bit     bytes_check = 0;
  bit     frame_check = 0;
  bit     log_check = 0;
  int     power_up_delay_ns = -1;
  int     short_frames [int];
  longint data_words_sent = 0;
  int     good_frames_sent = 0;
  int     frames_spoiled = 0;
  int     last_good_sent = -1;
  int     sent_before_bad [$];
  bit     previous_spoiled = 0;
  bit     board_done = 0;

  function automatic void arm_checks();
    foreach (batches[i])
      foreach (batches[i].fault_kind[j])
        case (batches[i].fault_kind[j])
          "abandon":         bytes_check = 1;
          "crc_run":         frame_check = 1;
          "short_frames":    log_check = 1;
          "power_up_access": power_up_delay_ns = batches[i].fault_arg[j];
          default: ;
        endcase
  endfunction

  // hooks of the host and the board controller

  function automatic bit regs_background(input string kind, input int argument, input int number);
    if (kind == "short_frames") short_frames[number] = argument;
    return kind inside {"short_frames", "power_up_access"};
  endfunction

  function automatic bit regs_owns(input string kind);
    return kind inside {"abandon", "crc_run", "reg_first_cycle"};
  endfunction

  function automatic bit regs_ends_batch(input string kind);
    return kind == "abandon";
  endfunction

  // Frames of 2 to `short_frames` words, always whole pairs. The spoiled
  // frame waits for three units of credit and the frame after it is 2 words
  // long, so the next good header follows the bad check word by 4 words,
  // within one round of the frame-count crossing.
  task automatic regs_frame_plan(input int number, input bit spoiled, inout int length);
    int  chosen;
    real started;
    if (!short_frames.exists(number)) return;
    chosen = previous_spoiled ? 2 : 2 * $urandom_range(1, short_frames[number] / 2);
    if (chosen < length) length = chosen;
    if (!spoiled) return;
    started = $realtime;
    while (!credit_for(3) && $realtime - started < 20.0e6) idle_step();
    if (!credit_for(3)) $display("%0t: spoiled frame of batch %0d sent with less than three units of credit", $time, number);
  endtask

  function automatic void regs_frame_sent(input int kind, input int length, input logic [63:0] header, input bit spoiled);
    previous_spoiled = spoiled;
    if (spoiled) begin
      frames_spoiled++;
      sent_before_bad.push_back(last_good_sent);
      return;
    end
    good_frames_sent++;
    last_good_sent = int'(header[33:25]);
    if (kind == int'(FRAME_DATA)) data_words_sent += longint'(length);
  endfunction

  task automatic regs_fault(input string kind, input int number);
    case (kind)
      "abandon":
        $display("%0t: host abandons batch %0d and starts the next one", $time, link_of[number]);
      "crc_run":
        crc_run(link_of[number]);
      default: begin
        board_done = 0;
        fork
          first_cycle_resets();
        join_none
        while (!board_done) idle_step();
      end
    endcase
  endtask

  // transfers in the first reg_clk cycle after a reset

  task automatic wait_reg_release(input string after, output bit seen);
    real started;
    started = $realtime;
    while (!released && $realtime - started < REG_RELEASE_NS * 1000.0) #1000;
    seen = released;
    check(seen, $sformatf("reg domain still in reset %.0f ns after the %s", REG_RELEASE_NS, after));
  endtask

  // spi_cs_n falls delay_ns after the reg_clk edge that ended the reset
  task automatic fall_after_release(input real delay_ns, input string after);
    if (release_ps + delay_ns * 1000.0 > $realtime) #(release_ps + delay_ns * 1000.0 - $realtime);
    $display("%0t: spi_cs_n falls %.0f ns after the %s ended", $time, ($realtime - release_ps) / 1000.0, after);
    check($realtime - release_ps < REG_CLOCK_NS * 1000.0,
          $sformatf("spi_cs_n falls %.0f ns after the %s ended, outside the first reg_clk cycle", ($realtime - release_ps) / 1000.0, after));
  endtask

  initial begin
    logic [31:0] value;
    bit          seen;
    wait (board_rst_n);
    arm_checks();
    if (power_up_delay_ns >= 0) begin
      watch_release("reg");
      wait_reg_release("board reset", seen);
      if (seen) begin
        fall_after_release(real'(power_up_delay_ns), "board reset");
        spi_read(16'h0000, value, "ID in the first reg_clk cycle after the board reset");
        check(value == CARD_ID, $sformatf("ID reads %08h in the first reg_clk cycle after the board reset", value));
      end
    end
  end

  // one write at the start of the first cycle and one read at its end
  task automatic first_cycle_resets();
    logic [31:0] value;
    bit          seen;
    watch_release("reg");
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h8, "CONTROL reg_reset");
    wait_reg_release("CONTROL reg_reset write", seen);
    if (seen) begin
      fall_after_release(5.0, "reg reset");
      spi_write(REG_SCRATCH, 32'h5C1E_0005, "SCRATCH in the first reg_clk cycle after the reg reset");
      spi_read(REG_SCRATCH, value, "SCRATCH");
      check(value == 32'h5C1E_0005, $sformatf("SCRATCH reads %08h after a write in the first reg_clk cycle", value));
    end

    watch_release("reg");
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h8, "CONTROL reg_reset");
    wait_reg_release("CONTROL reg_reset write", seen);
    if (seen) begin
      fall_after_release(35.0, "reg reset");
      spi_read(16'h0000, value, "ID in the first reg_clk cycle after the reg reset");
      check(value == CARD_ID, $sformatf("ID reads %08h in the first reg_clk cycle after the reg reset", value));
    end
    board_done = 1;
  endtask

  // three bad frames in a row ahead of the batch, then the failure and the retraining

  task automatic crc_run(input int number);
    logic [63:0] payload [$];
    real         onset, started;
    fault_start.push_back($realtime);
    fault_end.push_back(1.0e30);
    bad_frames_allowed = 1;
    card_untrained_seen = 0;
    payload.push_back('0);
    payload.push_back('0);
    while (!credit_for(3)) idle_step();

    // no batch is open, so frames with a failing check word touch no batch
    onset = bit_time(4 * next_word);
    repeat (3) send_frame(int'(FRAME_DATA), payload, 16'(number), 0, 0, 5);
    last_header_word = next_word;
    while (rx_rise_ps < onset && $realtime < onset + BAD_FRAMES_NS * 1000.0) idle_step();
    check(rx_rise_ps >= onset && rx_rise_ps - onset <= BAD_FRAMES_NS * 1000.0,
          $sformatf("no rx reset within %.0f ns of three bad frames in a row", BAD_FRAMES_NS));
    if (rx_rise_ps >= onset) begin
      $display("%0t: rx reset %.0f ns after the first of three bad frames", $time, (rx_rise_ps - onset) / 1000.0);
      detections++;
      failure_cause = 2;
    end

    started = $realtime;
    while ((!card_untrained_seen || !card_trained) && $realtime - started < 2.0 * RX_TRAIN_US * 1.0e6) idle_step();
    if (!card_untrained_seen || !card_trained) begin
      fatal_miss($sformatf("ingress link not trained again within %.0f us of three bad frames in a row", 2.0 * RX_TRAIN_US));
      finish_case();
    end
    $display("%0t: link retrained after three bad frames ahead of batch %0d", $time, number);
    repeat (200) idle_step();
    bad_frames_allowed = 0;
    fault_end[$] = $realtime;
  endtask

  // frames the receiver checked good, the reference of the good-frame counter
  real checked_good_ps [$];

`ifndef GATE_LEVEL
  always @(posedge dut.rx_sclk)
    if (frame_check && dut.frame_good) checked_good_ps.push_back($realtime);

  always @(posedge dut.core_rst) checked_good_ps.delete();
`endif

  function automatic int checked_good_by(input real at_ps);
    int count;
    count = 0;
    foreach (checked_good_ps[i])
      if (checked_good_ps[i] <= at_ps) count++;
    return count;
  endfunction

  // closing reads

  task automatic regs_closing_reads();
    logic [31:0] low, high, value, level, word0, word1;
    real         asked_ps, taken_ps, decided_ps;
    int          fewest, most, found;

    if (bytes_check) begin
      spi_read(16'h0110, low, "bytes in");
      spi_read(16'h0114, high, "bytes in, high word");
      check({high, low} == 64'(8 * data_words_sent),
            $sformatf("bytes-in counter %0d, expected %0d from the %0d data words of good frames",
                      {high, low}, 8 * data_words_sent, data_words_sent));
    end

    // The word is taken after the 23rd rising SCK edge as a snapshot at most
    // 1 us old, and the status is decided at the 28th, so the count must lie
    // between the frames checked by those two times.
    if (frame_check) begin
`ifdef GATE_LEVEL
      fatal_miss("the good-frame reference counts frame_good of c2r_top, which the netlist does not have");
`endif
      asked_ps = $realtime;
      spi_read(16'h0120, low, "good frames");
      spi_read(16'h0124, high, "good frames, high word");
      taken_ps = asked_ps + (80.0 + 22.0 * SCK_PERIOD_NS) * 1000.0;
      decided_ps = asked_ps + (80.0 + 27.0 * SCK_PERIOD_NS) * 1000.0;
      fewest = checked_good_by(taken_ps - SNAPSHOT_AGE_NS * 1000.0);
      most = checked_good_by(decided_ps);
      $display("good frames: counter %0d, receiver checked %0d to %0d, host sent %0d", low, fewest, most, good_frames_sent);
      check(high == '0 && low >= 32'(fewest) && low <= 32'(most),
            $sformatf("good-frame counter %0d (high word %0d), receiver checked %0d to %0d good frames", low, high, fewest, most));
      check(low <= 32'(good_frames_sent), $sformatf("good-frame counter %0d above the %0d good frames sent", low, good_frames_sent));
      spi_read(16'h0128, value, "bad frames");
      check(value == 32'(frames_spoiled), $sformatf("bad-frame counter %0d, expected %0d", value, frames_spoiled));
    end

    if (log_check) begin
      spi_read(16'h0200, level, "LOG_LEVEL");
      found = 0;
      for (int i = 0; i < int'(level[9:0]) && i < 32; i++) begin
        spi_read(16'h0204, word0, "LOG_WORD0");
        spi_read(16'h0208, word1, "LOG_WORD1");
        $display("log entry %0d: kind %0d, detail %0d, argument %08h", i, word0[7:0], word0[15:8], word1);
        if (word0[7:0] != 8'd3) continue;
        if (found < sent_before_bad.size())
          check(word0[15:8] == 8'd1 && word1 == 32'(sent_before_bad[found]),
                $sformatf("bad-frame log entry %0d: detail %0d, argument %0d, expected sent count %0d of the last good header",
                          found, word0[15:8], word1, sent_before_bad[found]));
        found++;
      end
      check(found == sent_before_bad.size(), $sformatf("%0d bad-frame log entries, expected %0d", found, sent_before_bad.size()));
    end
  endtask

  // With a random start state, assertions are switched on only once every
  // domain has taken a clock edge in reset, because a reset that starts low
  // lets the checks of the first edge see registers that no reset has set.
`ifndef GATE_LEVEL
  initial
    if ($test$plusargs("verilator+rand+reset+2")) begin
      $assertoff;
      fork
        do @(posedge ref_clk); while (!dut.reg_rst);
        do @(posedge dut.core_clk); while (!dut.core_rst);
        do @(posedge dut.rx_sclk); while (!dut.rx_rst);
        do @(posedge dut.tx_sclk); while (!dut.tx_rst);
      join
      #1000;
      $asserton;
      $display("%0t: random start state, assertions on with every domain in reset", $time);
    end
`endif
