  // link faults that run before their batch is sent, with the links trained

  localparam logic [15:0] REG_IRQ_STATUS = 16'h0014;
  localparam logic [15:0] REG_FAILURES   = 16'h013C;
  localparam real         WORD_NS        = 4.0 * BIT_PS / 1000.0;

  // A change of the receiver state reaches the host in the header of the
  // next frame: a frame already on the line (66 words), the idle frame's
  // planning (8 cycles), a synchronizer (3 cycles), the gearing and the
  // host sampler (7 words) and the idle frame's own check word.
  localparam real HEADER_LAG_NS = (66.0 + 8.0 + 3.0 + 7.0 + 2.0) * WORD_NS;

  // SPI data are taken at the 28th rising edge of SCK
  localparam real SPI_DECISION_NS = 27.0 * 160.0 + 80.0;

  // the 10 us failure limit, then an eye scan with its alignment
  localparam real RETRAIN_LIMIT_US = 10.0 + RX_TRAIN_US;

  bit  link_header_watch = 0;
  bit  link_notice_watch = 0;
  real link_notice_ns = 0.0;
  int  link_frames_ended = 0;

  function automatic bit link_fault_kind(input string kind);
    return kind inside {"tx_reset_in_retrain", "lane_slip_aligned", "rx_reset_quiet", "rx_reset_flags",
                        "board_reset_no_clock", "core_reset_idle"};
  endfunction

  // The host idles in a process of its own while a case waits. Every call of
  // idle_step is inlined by Verilator, and one call site for all of them
  // keeps the generated model several megabytes smaller.
  bit link_idling = 0;
  bit link_idler_busy = 0;

  initial forever begin
    wait (link_idling);
    link_idler_busy = 1;
    while (link_idling) idle_step();
    link_idler_busy = 0;
  end

  task automatic host_idles();
    link_idling = 1;
  endtask

  task automatic host_waits();
    link_idling = 0;
    wait (!link_idler_busy);
  endtask

  // faults of this group are taken off the batch and run before its first frame
  task automatic link_faults(input batch_item batch);
    for (int i = 0; i < batch.fault_kind.size(); i++)
      if (link_fault_kind(batch.fault_kind[i])) begin
        fault_start.push_back($realtime);
        fault_end.push_back(1.0e30);
        bad_frames_allowed = 1;
        $display("%0t: %s before case batch %0d", $time, batch.fault_kind[i], batch.number);
        host_idles();
        case (batch.fault_kind[i])
          "tx_reset_in_retrain":  tx_reset_in_retrain();
          "lane_slip_aligned":    lane_slip_aligned(batch.fault_arg[i]);
          "rx_reset_quiet":       rx_reset_quiet();
          "rx_reset_flags":       rx_reset_flags(batch.fault_arg[i]);
          "board_reset_no_clock": board_reset_no_clock(batch.fault_arg[i]);
          default:                core_reset_idle(batch.fault_arg[i]);
        endcase
        #2000000;
        host_waits();
        link_notice_watch = 1;
        bad_frames_allowed = 0;
        fault_end[$] = $realtime;
        batch.fault_kind.delete(i);
        batch.fault_arg.delete(i);
        i--;
      end
  endtask

  task automatic until_retrained(input string what);
    card_untrained_seen = 0;
    wait (card_untrained_seen && card_trained);
    $display("%0t: link retrained after %s", $time, what);
  endtask

  task automatic log_kind_count(input int kind, input int most, output int found);
    logic [31:0] level, word0, word1;
    found = 0;
    spi_read(16'h0200, level, "LOG_LEVEL");
    for (int i = 0; i < int'(level[9:0]) && i < most; i++) begin
      spi_read(16'h0204, word0, "LOG_WORD0");
      spi_read(16'h0208, word1, "LOG_WORD1");
      $display("log entry %0d: kind %0d, detail %0d, argument %08h", i, word0[7:0], word0[15:8], word1);
      if (int'(word0[7:0]) == kind) found++;
    end
  endtask

  // headers sent while the rx domain is in reset

  real link_rx_reset_ps = -1.0;

  always @(posedge dut.rx_rst)
    if (link_header_watch) begin
      real started;
      started = $realtime;
      link_rx_reset_ps = started;
      #(HEADER_LAG_NS * 1000.0);
      if (dut.rx_rst && link_rx_reset_ps == started)
        check(!card_trained, $sformatf("card headers carry trained = 1 %.0f ns into an rx reset", HEADER_LAG_NS));
    end

  always @(posedge card_trained)
    if (link_header_watch && dut.rx_rst && link_rx_reset_ps >= 0.0 && $realtime - link_rx_reset_ps > HEADER_LAG_NS * 1000.0)
      check(0, $sformatf("card header with trained = 1 %.0f ns into an rx reset", ($realtime - link_rx_reset_ps) / 1000.0));

  always @(receive_state)
    if (receive_state == HUNT) link_frames_ended++;

  // A batch sent whole ends with a notice within 2 us of the later of its
  // last input word and the last block of the batch ahead, plus its drain at
  // the frame rate, so the bound allows both twice.
  function automatic real notice_bound_ns();
    int longest;
    longest = 0;
    foreach (expected[i])
      if (expected[i].words.size() > longest) longest = expected[i].words.size();
    return 2.0 * latency_limit_ns + 2.0 * real'(longest + 2 * (longest / FRAME_PAYLOAD_WORDS + 2) + 8) * WORD_NS;
  endfunction

  // a batch that a later core reset drops while it drains has no notice to wait for
  function automatic bit reset_drop_expected(input int number);
    if (!case_of.exists(number)) return 0;
    foreach (expected[i])
      if (expected[i].number == case_of[number]) return expected[i].kind == "drop" && expected[i].reason == int'(REASON_RESET);
    return 0;
  endfunction

  initial begin
    wait (link_notice_watch);
    link_notice_ns = notice_bound_ns();
    forever begin
      #1000000;
      foreach (input_end[number])
        if (!closed.exists(number) && !reset_drop_expected(number) && $realtime - input_end[number] > link_notice_ns * 1000.0) begin
          fatal_miss($sformatf("batch %0d: no notice %.0f ns after its last input word, bound %.0f ns",
                               number, ($realtime - input_end[number]) / 1000.0, link_notice_ns));
          finish_case();
        end
    end
  end

  // core reset, then a tx reset while the ingress retrains
  task automatic tx_reset_in_retrain();
    bit trained_at_tx;
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h4, "CONTROL core_reset");
    spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL release");
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h2, "CONTROL tx_reset");
    trained_at_tx = card_trained;
    spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL release");
    check(!trained_at_tx, "ingress trained again before the tx reset");
    wait (host_trained);
    $display("%0t: egress retrained after the tx reset, card trained %0b", $time, card_trained);
  endtask

  // The receiver is left aligned on a wrong bit boundary of one lane. On
  // lane 15 no word with the frame magic passes the hunt, so no frame can
  // count as bad either.
  task automatic lane_slip_aligned(input int lane);
`ifdef GATE_LEVEL
    fatal_miss("lane_slip_aligned waits for the receiver's aligned flag, which the netlist does not have");
`else
    real         aligned_ps;
    logic [31:0] value;
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h1, "CONTROL rx_reset");
    host_waits();

    // Bursts only, without idle frames, until the lanes are deskewed, so that
    // no frame is accepted before the lane moves by one bit.
    fork
      begin
        spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL release");
      end
    join_none
    while (!dut.rx_rst) #100000;
    while (dut.rx_rst || !dut.rx_aligned) begin
      for (int i = 0; i < TRAIN_BURST_WORDS - 1; i++) emit(TRAIN_WORD);
      emit(TRAIN_MARK);
    end
    aligned_ps = $realtime;
    skew_ps[lane] += int'(BIT_PS);
    if (skew_ps[lane] > skew_max_ps) skew_max_ps = skew_ps[lane];
    rx_train_pending = 0;
    $display("%0t: lanes aligned, host lane %0d now %0d ps late", $time, lane, skew_ps[lane]);

    host_idles();
    while (!card_trained && $realtime - aligned_ps < RETRAIN_LIMIT_US * 1.0e6) #100000;
    if (!card_trained) begin
      spi_read(REG_STATUS, value, "STATUS");
      fatal_miss($sformatf("receiver aligned with lane %0d one bit off, not trained %.0f us later, bound %.0f us (STATUS %08h)",
                           lane, ($realtime - aligned_ps) / 1.0e6, RETRAIN_LIMIT_US, value));
      finish_case();
    end
    $display("%0t: card trained %.1f us after the lane moved", $time, ($realtime - aligned_ps) / 1.0e6);
`endif
  endtask

  // an rx soft reset far longer than the 4 us quiet time is no failure
  task automatic rx_reset_quiet();
    logic [31:0] failures_first, during, failures, irq;
    real         held_us;
    int          failures_logged;
    spi_read(REG_FAILURES, failures_first, "link failures");
    spi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS clear");
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h1, "CONTROL rx_reset");
    spi_read(REG_STATUS, during, "STATUS");
    spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL release");
    until_retrained("the rx soft reset");
    held_us = (rx_fall_ps - rx_rise_ps) / 1.0e6;
    $display("%0t: rx domain held %.1f us by CONTROL, STATUS %08h during it", $time, held_us, during);
    check(held_us > 4.0, $sformatf("rx reset held %.1f us, not beyond the 4 us quiet time", held_us));
    check(during[5] && during[10:8] == 3'd0,
          $sformatf("STATUS reads %08h in an rx soft reset, expected rx_in_reset without link_failed", during));

    spi_read(REG_FAILURES, failures, "link failures");
    spi_read(REG_IRQ_STATUS, irq, "IRQ_STATUS");
    log_kind_count(7, 4, failures_logged);
    check(failures == failures_first, $sformatf("link failure counter %0d after an rx soft reset, %0d before", failures, failures_first));
    check(irq[5] == 1'b0, $sformatf("IRQ_STATUS %08h after an rx soft reset, link failure bit set", irq));
    check(failures_logged == 0, $sformatf("%0d link failures logged after an rx soft reset", failures_logged));
  endtask

  // trained flags of STATUS and the card headers during rx resets
  real link_stop_ps = 0.0;
  real link_outage_ps = 0.0;

  task automatic rx_reset_flags(input int outage_ns);
    logic [31:0] held, lost, irq;
    link_header_watch = 1;
    spi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS clear");
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h1, "CONTROL rx_reset");
    spi_read(REG_STATUS, held, "STATUS");
    spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL release");
    $display("%0t: STATUS %08h during the rx soft reset", $time, held);
    check(held[5] && held[31:16] == '0 && !held[1] && held[2],
          $sformatf("STATUS reads %08h in an rx soft reset, expected rx_in_reset and egress_trained, no receiver or lane bit", held));
    until_retrained("the rx soft reset");

    // The forwarded clock stops so that the STATUS read decides about 2.2 us
    // later, when the lost clock has held the rx domain in reset for 1.2 us.
    link_stop_ps = $realtime + (SPI_DECISION_NS - 2200.0) * 1000.0;
    link_outage_ps = real'(outage_ns) * 1000.0;
    fork
      begin
        #(link_stop_ps - $realtime);
        host_waits();
        pause_word.push_back(next_word);
        pause_ps.push_back(link_outage_ps);
        host_idles();
      end
    join_none
    spi_read(REG_STATUS, lost, "STATUS");
    $display("%0t: STATUS %08h, taken about 2.2 us after the forwarded clock stopped", $time, lost);
    check(lost[5] && lost[31:16] == '0 && !lost[1] && lost[2],
          $sformatf("STATUS reads %08h with the forwarded clock stopped, expected rx_in_reset and egress_trained, no receiver or lane bit", lost));
    until_retrained("the lost forwarded clock");

    spi_read(REG_IRQ_STATUS, irq, "IRQ_STATUS");
    check(host_trained, "host receiver untrained after the rx resets");
    check(irq[7] == 1'b0 && irq[6] == 1'b1,
          $sformatf("IRQ_STATUS %08h after two rx resets, expected the ingress trained bit and not the egress one", irq));
    link_header_watch = 0;
  endtask

  // a board reset while the forwarded clock is stopped reports no failure
  task automatic board_reset_no_clock(input int release_ns);
    logic [31:0] status, irq, failures;
    int          failures_logged;
    board_rst_n = 1'b0;
    $display("%0t: board reset", $time);
    #500000;

    // the clock stays stopped until the STATUS read has decided
    host_waits();
    pause_word.push_back(next_word);
    pause_ps.push_back(real'(release_ns) * 1000.0 + 20.0e6 + 11.0e6);
    host_idles();
    #(real'(release_ns) * 1000.0);
    board_rst_n = 1'b1;
    $display("%0t: board reset released, forwarded clock stopped since %0d ns", $time, release_ns);
    #20000000;
    spi_read(REG_STATUS, status, "STATUS");
    spi_read(REG_IRQ_STATUS, irq, "IRQ_STATUS");
    spi_read(REG_FAILURES, failures, "link failures");
    log_kind_count(7, 4, failures_logged);
    $display("%0t: STATUS %08h, IRQ_STATUS %08h, %0d link failures", $time, status, irq, failures);
    check(status == 32'h0000_0038, $sformatf("STATUS reads %08h after a board reset with the forwarded clock stopped, expected 00000038", status));
    check(irq[5] == 1'b0, $sformatf("IRQ_STATUS %08h after a board reset with the forwarded clock stopped, link failure bit set", irq));
    check(failures == 0, $sformatf("link failure counter %0d after a board reset with the forwarded clock stopped", failures));
    check(failures_logged == 0, $sformatf("%0d link failures logged after a board reset with the forwarded clock stopped", failures_logged));
    until_retrained("the board reset");
  endtask

  // while the core is held in reset only the frame cut by the flush fails
  int  core_hold_bad = 0;
  int  core_hold_frames = 0;
  real core_hold_ps = 0.0;
  bit  core_hold_counted = 0;
  bit  core_hold_armed = 0;

  always @(posedge dut.core_rst)
    if (core_hold_armed) begin
      int  bad_at, frames_at;
      real from_ps;
      core_hold_armed = 0;
      from_ps = $realtime;
      bad_at = bad_frames;
      frames_at = link_frames_ended;
      @(negedge dut.core_rst);
      core_hold_ps = $realtime - from_ps;

      // the frame on the line as the reset ends is counted too
      #1000000;
      core_hold_bad = bad_frames - bad_at;
      core_hold_frames = link_frames_ended - frames_at;
      core_hold_counted = 1;
    end

  task automatic core_reset_idle(input int hold_us);
    core_hold_counted = 0;
    core_hold_armed = 1;
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h4, "CONTROL core_reset");
    #(real'(hold_us) * 1.0e6 - 10720000.0);
    spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL release");
    wait (core_hold_counted);
    $display("%0t: core held in reset %.1f us, %0d egress frames, %0d failed their check word", $time, core_hold_ps / 1.0e6,
             core_hold_frames, core_hold_bad);
    check(core_hold_bad <= 1, $sformatf("%0d of %0d egress frames failed their check word in a core reset of %.1f us, at most 1 allowed",
                                        core_hold_bad, core_hold_frames, core_hold_ps / 1.0e6));
    check(core_hold_frames >= int'(core_hold_ps / 1.0e6) - 1,
          $sformatf("%0d egress frames in a core reset of %.1f us, one a microsecond expected", core_hold_frames, core_hold_ps / 1.0e6));
  endtask
