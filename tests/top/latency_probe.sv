`timescale 1ps/1ps

/* verilator lint_off UNUSEDSIGNAL */
module latency_probe;
  import c2r_pkg::*;

  real stamp [int][string];
  logic [63:0] header_value [int];

  function automatic void note(input int number, input string name);
    if (!stamp.exists(number) || !stamp[number].exists(name)) stamp[number][name] = $realtime;
  endfunction

  function automatic bit seen(input int number, input string name);
    return stamp.exists(number) && stamp[number].exists(name);
  endfunction

  // ingress link, rx_sclk
  int          rx_pending = -1;
  logic [9:0]  rx_target [int];

  always @(posedge tb_top.dut.rx_sclk) begin
    if (tb_top.dut.receiver.fifo_write && tb_top.dut.receiver.fifo_tags[2]) begin
      rx_pending = int'(tb_top.dut.receiver.open_sequence);
      note(rx_pending, "rx_write");
    end
    if (rx_pending >= 0 && tb_top.dut.receiver.fifo_rollback) rx_pending = -1;
    if (rx_pending >= 0 && tb_top.dut.receiver.fifo_commit) begin
      note(rx_pending, "rx_commit");
      rx_target[rx_pending] = tb_top.dut.ingress.work_pointer[10:1];
      rx_pending = -1;
    end
  end

  // ingress FIFO and front end, core_clk
  int   filling_number = -1;
  logic filling_half_of = 1'b0;
  bit   committed_before = 0;
  real  last_take_ps = -1.0;

  function automatic logic [9:0] from_gray(input logic [9:0] value);
    logic [9:0] result;
    result[9] = value[9];
    for (int i = 8; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  always @(posedge tb_top.dut.core_clk) begin
    int   reading, parsing;
    logic [9:0] synced;
    reading = int'(tb_top.dut.core.reading_sequence);

    // commit seen across the crossing
    synced = from_gray(tb_top.dut.ingress.write_gray_sync);
    foreach (rx_target[n])
      if (10'(synced - rx_target[n]) < 10'd512) begin
        note(n, "fifo_sync");
        rx_target.delete(n);
      end

    if (tb_top.dut.pair_valid && tb_top.dut.pair_ready && tb_top.dut.pair.first && !tb_top.dut.pair.abort)
      note(int'(tb_top.dut.pair.data[47:32]), "header");
    if (tb_top.dut.pair_valid && tb_top.dut.pair_ready && tb_top.dut.pair.last && !tb_top.dut.pair.abort)
      note(reading, "parser_last");
    if (tb_top.dut.core.batch_begin) note(int'(tb_top.dut.core.batch_begin_sequence), "begin");
    // The input slots can take the next batch's header while the parser
    // still finishes this one, so its own events take the parser's number.
    parsing = int'(tb_top.dut.core.batch_begin_sequence);
    if (tb_top.dut.core.rows_done) note(parsing, "rows_done");
    if (tb_top.dut.core.bases_valid && !tb_top.dut.core.bases_last) note(parsing, "bases_valid");
    if (tb_top.dut.core.batch_committed && !committed_before) note(parsing, "commit");
    committed_before = tb_top.dut.core.batch_committed;

    // filling batch
    if (tb_top.dut.core.batch_begin && tb_top.dut.core.batch_grant) begin
      filling_number = int'(tb_top.dut.core.batch_begin_sequence);
      filling_half_of = tb_top.dut.core.batch_half;
      last_take_ps = -1.0;
      note(filling_number, "grant");
    end
    if (filling_number >= 0) begin
      if (tb_top.dut.core.control_bases_valid) note(int'(tb_top.dut.core.control.filling_sequence), "control_bases");
      if (tb_top.dut.core.chunk_taken) begin
        note(filling_number, "first_chunk");
        last_take_ps = $realtime;
      end
      if (seen(filling_number, "first_chunk"))
        for (int b = 0; b < BANKS; b++)
          if (tb_top.dut.core.staging.bank_write[b].valid && tb_top.dut.core.staging.bank_write[b].half == filling_half_of)
            note(filling_number, "first_bank_write");
      if (seen(filling_number, "first_bank_write") && tb_top.dut.core.set_done) note(filling_number, "first_set_done");
      if (tb_top.dut.core.landed.released != '0) note(filling_number, "first_release");
      if (tb_top.dut.core.batch_end) begin
        if (last_take_ps >= 0.0) stamp[filling_number]["last_chunk"] = last_take_ps;
        note(filling_number, "batch_end");
      end
      if (tb_top.dut.core.control.seal) note(int'(tb_top.dut.core.control.filling_sequence), "seal");
    end
  end

  // egress builder, core_clk
  int egress_number = -1;

  always @(posedge tb_top.dut.core_clk) begin
    if (tb_top.dut.core.control.job_take && tb_top.dut.core.job_drain) begin
      egress_number = int'(tb_top.dut.core.job_sequence);
      note(egress_number, "take");
    end
    if (egress_number >= 0) begin
      if (tb_top.dut.core.crossbar_hold) note(egress_number, "hold");
      for (int b = 0; b < BANKS; b++)
        if (tb_top.dut.core.bank_read[b].valid) note(egress_number, "first_read");
    end
    for (int k = 0; k < 2; k++)
      if (tb_top.dut.core.egress_write[k] && tb_top.dut.core.egress_word[k].first && !tb_top.dut.core.egress_word[k].notice) begin
        int number;
        number = int'(tb_top.dut.core.egress_word[k].sequence_number);
        if (!seen(number, "fifo_write")) header_value[number] = tb_top.dut.core.egress_word[k].data;
        note(number, "fifo_write");
      end
  end

  // first frame closed on the write side
  always @(posedge tb_top.dut.core_clk)
    for (int k = 0; k < 2; k++)
      if (tb_top.dut.egress.descriptor_write[k] && tb_top.dut.egress.descriptor_data[k].first && !tb_top.dut.egress.descriptor_data[k].notice)
        note(int'(tb_top.dut.egress.descriptor_data[k].sequence_number), "frame_close");

  // transmitter and gearing, tx_sclk
  int gearing_number = -1;

  always @(posedge tb_top.dut.tx_sclk) begin
    if (tb_top.dut.frame_valid && tb_top.dut.frame_first && !tb_top.dut.frame_notice)
      note(int'(tb_top.dut.frame_sequence), "frame_ready");
    if (tb_top.dut.frame_take && tb_top.dut.frame_first && !tb_top.dut.frame_notice) begin
      gearing_number = int'(tb_top.dut.frame_sequence);
      note(gearing_number, "frame_take");
    end
    if (gearing_number >= 0 && header_value.exists(gearing_number) && tb_top.dut.tx_word == header_value[gearing_number]) begin
      note(gearing_number, "gearing");
      gearing_number = -1;
    end
  end

  // report at the testbench's close of each batch
  int reported = 0;

  always @(posedge tb_top.dut.core_clk)
    while (reported < tb_top.received.size()) begin
      int  number;
      real input_ps, previous_ps, first_ps, begin_ps;
      real events [string];
      string kind;
      number = tb_top.received[reported].number;
      kind = tb_top.received[reported].kind;
      input_ps = tb_top.received[reported].input_ps;
      previous_ps = tb_top.received[reported].previous_ps;
      first_ps = tb_top.received[reported].first_ps;
      // the monitor's own exemption, so that the records pair up in order
      // even where a new epoch numbers the batches from zero again
      if (kind == "end" && first_ps >= 0.0 && input_ps >= 0.0) begin
        begin_ps = input_ps > previous_ps ? input_ps : previous_ps;
        $display("PROBE batch %0d pins_in %.0f", number, input_ps);
        if (tb_top.during_fault(begin_ps, first_ps) || tb_top.during_fault(input_ps - 1.0, input_ps))
          $display("PROBE batch %0d exempt 1", number);
        $display("PROBE batch %0d previous_end %.0f", number, previous_ps);
        if (stamp.exists(number)) begin
          events = stamp[number];
          foreach (events[name]) $display("PROBE batch %0d %s %.0f", number, name, events[name]);
        end
        $display("PROBE batch %0d pins_out %.0f", number, first_ps);
      end
      stamp.delete(number);
      header_value.delete(number);
      reported++;
    end

endmodule

bind tb_top latency_probe probe ();
/* verilator lint_on UNUSEDSIGNAL */
