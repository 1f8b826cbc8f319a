module core_status
  import c2r_pkg::*;
#(
  parameter int EVENT_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        counter_clear,

  // batch outcomes
  input  logic        batch_event,
  input  logic [7:0]  batch_kind,
  input  logic [7:0]  batch_reason,
  input  logic [15:0] batch_sequence,
  input  logic [11:0] batch_rows,

  // traffic
  input  logic        pair_taken,
  input  logic [1:0]  egress_words,

  // staging errors
  input  logic [BANKS-1:0] corrected,
  input  logic [BANKS-1:0] uncorrectable,
  input  logic [BANKS-1:0] error_half,
  input  logic [8:0]       error_word [BANKS],
  input  logic             egress_uncorrectable,
  input  logic [7:0]       egress_partition,
  input  logic             egress_half,
  input  logic [12:0]      egress_word,

  // link
  input  logic        failure_clock,
  input  logic        failure_lane,

  // frame events in rx_sclk
  input  logic        rx_clk,
  input  logic        rx_frame_good,
  input  logic        rx_frame_bad,
  input  logic        rx_header_error,
  input  logic        rx_overflow,
  input  logic [8:0]  rx_far_sent,

  // registers
  input  logic [2:0][31:0] credit_words,
  input  logic [3:0]       status_bits,
  output logic [29:0][31:0] words,
  output logic              event_valid,
  output logic [47:0]       event_entry,
  input  logic              event_ready
);

  // frame counts in rx_sclk
  // The counts, the sent counts taken with bad and overrun frames and their
  // crossing are cleared on the first rx_sclk edge after configuration only.
  // They run on through rx resets, so a frame counted just before a link
  // failure still reaches the core. The counts are eight bits wide. A frame
  // takes at least two rx_sclk cycles and one round of the crossing about
  // ten, which keeps the difference of two successive values far below 256.
  localparam int FRAME_BITS = 8;

  /* verilator lint_off PROCASSINIT */
  logic counts_start = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) counts_start <= 1'b0;

  logic [FRAME_BITS-1:0] good_count, bad_count, header_count, overflow_count;
  logic [8:0]            bad_sent, overflow_sent;

  always_ff @(posedge rx_clk)
    if (counts_start) begin
      good_count     <= '0;
      bad_count      <= '0;
      header_count   <= '0;
      overflow_count <= '0;
      bad_sent       <= '0;
      overflow_sent  <= '0;
    end else begin
      good_count     <= good_count + FRAME_BITS'(rx_frame_good);
      bad_count      <= bad_count + FRAME_BITS'(rx_frame_bad);
      header_count   <= header_count + FRAME_BITS'(rx_header_error);
      overflow_count <= overflow_count + FRAME_BITS'(rx_overflow);
      if (rx_frame_bad) bad_sent      <= rx_far_sent;
      if (rx_overflow)  overflow_sent <= rx_far_sent;
    end

  logic [FRAME_BITS-1:0] good_seen, bad_seen, header_seen, overflow_seen;
  logic [8:0]            bad_sent_seen, overflow_sent_seen;
  logic                  frames_update;

  // the crossing samples from the first rx_clk edge, before the counts are cleared
  cdc_value #(.WIDTH(4 * FRAME_BITS + 18)) frame_counts (
    .source_clk         (rx_clk),
    .source_value       (counts_start ? '0 : {good_count, bad_count, header_count, overflow_count, bad_sent, overflow_sent}),
    .destination_clk    (clk),
    .destination_rst    (rst),
    .destination_value  ({good_seen, bad_seen, header_seen, overflow_seen, bad_sent_seen, overflow_sent_seen}),
    .destination_update (frames_update)
  );

  // the first value after a core reset is only a baseline
  logic [FRAME_BITS-1:0] good_last, bad_last, header_last, overflow_last;
  logic                  baseline;
  logic [FRAME_BITS-1:0] good_delta, bad_delta, header_delta, overflow_delta;

  always_ff @(posedge clk)
    if (rst) begin
      baseline      <= 1'b1;
      good_last     <= '0;
      bad_last      <= '0;
      header_last   <= '0;
      overflow_last <= '0;
    end else if (frames_update) begin
      baseline      <= 1'b0;
      good_last     <= good_seen;
      bad_last      <= bad_seen;
      header_last   <= header_seen;
      overflow_last <= overflow_seen;
    end

  always_comb begin
    good_delta     = '0;
    bad_delta      = '0;
    header_delta   = '0;
    overflow_delta = '0;
    if (frames_update && !baseline) begin
      good_delta     = good_seen - good_last;
      bad_delta      = bad_seen - bad_last;
      header_delta   = header_seen - header_last;
      overflow_delta = overflow_seen - overflow_last;
    end
  end

  // staging error summary
  logic [4:0] corrected_count, uncorrectable_count;
  logic       corrected_any;
  logic [3:0] corrected_bank;

  always_comb begin
    corrected_count     = '0;
    uncorrectable_count = '0;
    corrected_any       = 1'b0;
    corrected_bank      = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      corrected_count     = corrected_count + 5'(corrected[bank]);
      uncorrectable_count = uncorrectable_count + 5'(uncorrectable[bank]);
      if (corrected[bank]) begin
        corrected_any  = 1'b1;
        corrected_bank = 4'(bank);
      end
    end
  end

  // the bank number gives back the low four bits of the half's word address
  logic [12:0] corrected_address;
  logic [8:0]  corrected_row;

  assign corrected_row     = error_word[corrected_bank];
  assign corrected_address = {corrected_row,
                              corrected_bank ^ {corrected_row[2:0], corrected_row[3]}
                                             ^ {corrected_row[5:4], corrected_row[7:6]} ^ {3'b000, corrected_row[8]}};

  // counter increments
  logic [25:0][31:0] counters;
  logic [25:0][31:0] amounts;
  logic              batch_ended, batch_dropped, batch_aborted;

  assign batch_ended   = batch_event && batch_kind == NOTICE_END;
  assign batch_dropped = batch_event && batch_kind == NOTICE_DROP;
  assign batch_aborted = batch_event && batch_kind == NOTICE_ABORT;

  logic event_lost;

  always_comb begin
    amounts      = '0;
    amounts[0]   = 32'(batch_ended);
    amounts[2]   = batch_ended ? 32'(batch_rows) : '0;
    amounts[6]   = 32'(egress_words) << 3;
    amounts[8]   = 32'(good_delta);
    amounts[10]  = 32'(bad_delta);
    amounts[11]  = 32'(header_delta);
    amounts[12]  = 32'(corrected_count);
    amounts[13]  = 32'(uncorrectable_count);
    amounts[14]  = 32'(batch_aborted);
    amounts[15]  = 32'(failure_clock || failure_lane);
    for (int reason = 1; reason <= 9; reason++)
      amounts[15 + reason] = 32'(batch_dropped && batch_reason == 8'(reason));
    amounts[25]  = 32'(event_lost);
  end

  // The increments are registered because their sources lie across the core.
  // The counters therefore trail the events by a cycle.
  logic [25:0][31:0] amounts_held;
  logic [25:0][31:0] increments;
  logic              clear_held;

  always_ff @(posedge clk) begin
    clear_held <= rst || counter_clear;
    if (rst || counter_clear) amounts_held <= '0;
    else                      amounts_held <= amounts;
  end

  // pair_taken is already registered in the core, so it bypasses the stage
  always_comb begin
    increments    = amounts_held;
    increments[4] = pair_taken && !clear_held ? 32'd16 : '0;
  end

  always_ff @(posedge clk)
    if (rst || counter_clear) counters <= '0;
    else begin
      for (int pair = 0; pair < 5; pair++)
        {counters[2 * pair + 1], counters[2 * pair]} <= {counters[2 * pair + 1], counters[2 * pair]} + 64'(increments[2 * pair]);
      for (int index = 10; index < 26; index++)
        counters[index] <= counters[index] + increments[index];
    end

  assign words = {{28'd0, status_bits}, credit_words, counters};

  // log sources, registered together
  // The sources lie across the core and the frame counts come through the
  // crossing and a subtraction, so the log runs a cycle behind the counters.
  // Events of one cycle stay together, which keeps the order and the count
  // of lost events.
  logic        log_dropped, log_aborted, log_clock, log_lane, log_egress, log_corrected;
  logic        log_bad, log_header, log_overflow;
  logic [7:0]  log_reason, log_partition;
  logic [15:0] log_sequence;
  logic        log_egress_half, log_corrected_half;
  logic [12:0] log_egress_word, log_corrected_address;
  logic [8:0]  log_bad_sent, log_overflow_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_dropped   <= 1'b0;
      log_aborted   <= 1'b0;
      log_clock     <= 1'b0;
      log_lane      <= 1'b0;
      log_egress    <= 1'b0;
      log_corrected <= 1'b0;
      log_bad       <= 1'b0;
      log_header    <= 1'b0;
      log_overflow  <= 1'b0;
    end else begin
      log_dropped   <= batch_dropped;
      log_aborted   <= batch_aborted;
      log_clock     <= failure_clock;
      log_lane      <= failure_lane;
      log_egress    <= egress_uncorrectable;
      log_corrected <= corrected_any;
      log_bad       <= bad_delta != '0;
      log_header    <= header_delta != '0;
      log_overflow  <= overflow_delta != '0;
    end
    log_reason            <= batch_reason;
    log_sequence          <= batch_sequence;
    log_partition         <= egress_partition;
    log_egress_half       <= egress_half;
    log_egress_word       <= egress_word;
    log_corrected_half    <= error_half[corrected_bank];
    log_corrected_address <= corrected_address;
    log_bad_sent          <= bad_sent_seen;
    log_overflow_sent     <= overflow_sent_seen;
  end

  // log events, one a cycle into a small queue
  logic        push;
  logic [47:0] entry;

  always_comb begin
    push  = 1'b1;
    entry = '0;
    if (log_dropped)        entry = {8'd1, log_reason, 16'd0, log_sequence};
    else if (log_aborted)   entry = {8'd2, log_reason, 16'd0, log_sequence};
    else if (log_clock)     entry = {8'd7, 8'd1, 32'd0};
    else if (log_lane)      entry = {8'd7, 8'd2, 32'd0};
    else if (log_egress)    entry = {8'd6, log_partition, 18'd0, log_egress_half, log_egress_word};
    else if (log_corrected) entry = {8'd5, 8'd0, 18'd0, log_corrected_half, log_corrected_address};
    else if (log_bad)       entry = {8'd3, 8'd1, 23'd0, log_bad_sent};
    else if (log_header)    entry = {8'd4, 8'd0, 32'd0};
    else if (log_overflow)  entry = {8'd9, 8'd0, 23'd0, log_overflow_sent};
    else                    push  = 1'b0;
  end

  localparam int EVENT_BITS = $clog2(EVENT_DEPTH);

  logic [47:0]         queue [EVENT_DEPTH];
  logic [EVENT_BITS-1:0] head, tail;
  logic [EVENT_BITS:0]   level;
  logic                  pop;

  assign pop         = event_ready && level != '0;
  assign event_valid = level != '0;
  assign event_entry = queue[head];
  assign event_lost  = push && level == (EVENT_BITS + 1)'(EVENT_DEPTH) && !pop;

  always_ff @(posedge clk)
    if (push && !event_lost) queue[tail] <= entry;

  always_ff @(posedge clk)
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      level <= '0;
    end else begin
      if (push && !event_lost) tail <= tail + 1'b1;
      if (pop) head <= head + 1'b1;
      level <= level + (EVENT_BITS + 1)'(push && !event_lost) - (EVENT_BITS + 1)'(pop);
    end

endmodule
