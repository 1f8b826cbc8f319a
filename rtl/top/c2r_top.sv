module c2r_top
  import c2r_pkg::*;
(
  input  logic        ref_clk,
  input  logic        board_rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  input  logic        rx_clk_p,
  input  logic [15:0] rx_data_p,

  output logic        tx_clk_p,
  output logic [15:0] tx_data_p
);

  logic reg_clk, core_clk, rx_sclk, tx_sclk;
  logic reg_rst, core_rst, rx_rst, tx_rst, gearing_rst;
  logic gearing_rx_rst, gearing_tx_rst;

  assign reg_clk = ref_clk;

  // core values that the links take
  logic [3:0]  card_epoch;
  logic [15:0] next_batch;

  // clocks
  logic core_locked;

  core_pll pll (
    .ref_clk  (ref_clk),
    .rst      (!board_rst_n),
    .core_clk (core_clk),
    .locked   (core_locked)
  );

  logic rx_ready, tx_ready, gearing_restart;
  logic [63:0] rx_raw_word, tx_word;
  logic [15:0] delay_load_n, delay_move, align_word;

  rx_gearing rx_gear (
    .rx_clk       (rx_clk_p),
    .rx_data      (rx_data_p),
    .control_clk  (core_clk),
    .control_rst  (gearing_rst),
    .restart      (gearing_restart),
    .domain_rst   (gearing_rx_rst),
    .ready        (rx_ready),
    .sclk         (rx_sclk),
    .word         (rx_raw_word),
    .delay_load_n,
    .delay_move,
    .align_word
  );

  tx_gearing tx_gear (
    .ref_clk      (ref_clk),
    .control_clk  (core_clk),
    .control_rst  (gearing_rst),
    .domain_rst   (gearing_tx_rst),
    .ready        (tx_ready),
    .sclk         (tx_sclk),
    .word         (tx_word),
    .tx_clk       (tx_clk_p),
    .tx_data      (tx_data_p)
  );

  // resets
  logic rx_soft_reset, tx_soft_reset, core_soft_reset, reg_soft_reset;
  logic monitor_rx_reset;

  domain_reset reg_reset_generator (
    .clk     (reg_clk),
    .request (!board_rst_n || reg_soft_reset),
    .rst     (reg_rst)
  );

  // the gearing start-up runs on core_clk but survives a soft core reset,
  // so that the tx domain keeps its clock through it
  domain_reset gearing_reset_generator (
    .clk     (core_clk),
    .request (!board_rst_n || !core_locked),
    .rst     (gearing_rst)
  );

  domain_reset core_reset_generator (
    .clk     (core_clk),
    .request (!board_rst_n || !core_locked || core_soft_reset),
    .rst     (core_rst)
  );

  // The core reset reaches each unit through a flip-flop of its own, so the
  // route from the generator feeds no logic. The core keeps its own copies,
  // and every copy releases one cycle after core_rst.
  logic ingress_core_rst, monitor_core_rst, credit_core_rst, egress_core_rst;
  logic crossing_core_rst, status_core_rst, registers_core_rst;

  reset_tree #(.COPIES(7)) core_reset_branches (
    .clk    (core_clk),
    .rst    (core_rst),
    .copies ({ingress_core_rst, monitor_core_rst, credit_core_rst, egress_core_rst,
              crossing_core_rst, status_core_rst, registers_core_rst})
  );

  domain_reset tx_reset_generator (
    .clk     (tx_sclk),
    .request (!board_rst_n || !tx_ready || tx_soft_reset),
    .rst     (tx_rst)
  );

  domain_reset rx_reset_generator (
    .clk     (rx_sclk),
    .request (!board_rst_n || !rx_ready || monitor_rx_reset || rx_soft_reset),
    .rst     (rx_rst)
  );

  // The link domains reach their logic through a register for each unit,
  // because a single reset net from the middle of the device was the longest
  // path of both clocks. Only these registers take rx_rst and tx_rst.
  logic receiver_rst, ingress_rst, credit_rx_rst, lane_status_rst, registers_rx_rst;
  logic monitor_rx_rst, crossing_rx_rst;
  logic transmitter_rst, egress_rst, crossing_tx_rst, notice_tx_rst, registers_tx_rst;

  reset_tree #(.COPIES(8)) rx_reset_branches (
    .clk    (rx_sclk),
    .rst    (rx_rst),
    .copies ({gearing_rx_rst, receiver_rst, ingress_rst, credit_rx_rst, lane_status_rst, registers_rx_rst,
              monitor_rx_rst, crossing_rx_rst})
  );

  reset_tree #(.COPIES(6)) tx_reset_branches (
    .clk    (tx_sclk),
    .rst    (tx_rst),
    .copies ({gearing_tx_rst, transmitter_rst, egress_rst, crossing_tx_rst, notice_tx_rst, registers_tx_rst})
  );

  // ingress link
  logic [10:0] fifo_space;
  logic        fifo_write, fifo_commit, fifo_rollback, fifo_marker;
  logic [63:0] fifo_data;
  logic [4:0]  fifo_tags;
  logic [23:0] fifo_marker_data;
  logic        far_update, far_trained, rx_trained, rx_aligned;
  logic [3:0]  far_epoch;
  logic [8:0]  far_grant, far_sent, far_received;
  logic [1:0]  far_format;
  logic        frame_good, frame_bad, frame_lost, header_error, frame_overflow, lane_failed, good_toggle;

  // Epoch and next batch number, held for the receiver. The receiving side
  // keeps running through an rx reset, because link_rx loads rx_next_start
  // while it is held in reset.
  logic [3:0]  rx_card_epoch;
  logic [15:0] rx_next_start;
  logic        rx_values_update;

  // The core forms next_batch from its take of the parser, so the crossing
  // samples a registered copy, a cycle older.
  logic [15:0] next_batch_held;

  always_ff @(posedge core_clk)
    if (crossing_core_rst) next_batch_held <= '0;
    else                   next_batch_held <= next_batch;

  cdc_value #(.WIDTH(20)) receiver_crossing (
    .source_clk         (core_clk),
    .source_value       ({card_epoch, next_batch_held}),
    .destination_clk    (rx_sclk),
    .destination_rst    (1'b0),
    .destination_value  ({rx_card_epoch, rx_next_start}),
    .destination_update (rx_values_update)
  );

  link_rx receiver (
    .clk              (rx_sclk),
    .rst              (receiver_rst),
    .card_epoch       (rx_card_epoch),
    .rx_next_start,
    .raw_word         (rx_raw_word),
    .delay_load_n,
    .delay_move,
    .align_word,
    .fifo_space,
    .fifo_write,
    .fifo_data,
    .fifo_tags,
    .fifo_commit,
    .fifo_rollback,
    .fifo_marker,
    .fifo_marker_data,
    .far_update,
    .far_epoch,
    .far_grant,
    .far_sent,
    .far_received,
    .far_trained,
    .far_format,
    .aligned          (rx_aligned),
    .trained          (rx_trained),
    .frame_good,
    .frame_bad,
    .frame_lost,
    .header_error,
    .overflow         (frame_overflow),
    .lane_failed,
    .good_toggle
  );

  logic          pair_valid, pair_ready, ingress_flushing, pair_taken;
  logic [1:0]    pair_taken_units;
  ingress_pair_t pair;

  ingress_fifo ingress (
    .write_clk   (rx_sclk),
    .write_rst   (ingress_rst),
    .space       (fifo_space),
    .write       (fifo_write),
    .write_data  (fifo_data),
    .write_tags  (fifo_tags),
    .commit      (fifo_commit),
    .rollback    (fifo_rollback),
    .marker      (fifo_marker),
    .marker_data (fifo_marker_data),
    .read_clk    (core_clk),
    .read_rst    (ingress_core_rst),
    .flush       (monitor_rx_reset),
    .flushing    (ingress_flushing),
    .pair_valid,
    .pair,
    .pair_ready
  );

  // failure detection
  logic clock_active, monitor_trained, link_up, failure_clock, failure_lane;

  link_monitor monitor (
    .clk            (core_clk),
    .rst            (monitor_core_rst),
    .rx_sclk        (rx_sclk),
    .rx_lane_failed (lane_failed),
    .rx_good_toggle (good_toggle),
    .rx_trained     (rx_trained),
    .rx_in_reset    (monitor_rx_rst),
    .rx_reset       (monitor_rx_reset),
    .gearing_restart,
    .clock_active,
    .trained        (monitor_trained),
    .link_up,
    .failure_clock,
    .failure_lane
  );

  // core
  logic [1:0]   egress_write;
  egress_word_t egress_word [2];
  logic         egress_almost_full, egress_flushing, egress_flush, egress_credit;
  logic         notice_sent_core;
  logic [15:0]  notice_sequence_core;
  logic         host_trained_core;
  logic         ingress_enable, egress_enable, counter_clear;
  logic [12:0]  work_backlog;
  logic [5:0]   work_cost;
  logic signed [7:0] work_step;
  logic [13:0]  work_section_words;
  logic [15:0]  batch_words_left;
  logic         work_waiting;

  logic             batch_event;
  logic [7:0]       batch_kind, batch_reason;
  logic [15:0]      batch_sequence;
  logic [11:0]      batch_rows;
  logic [1:0]       egress_words;
  logic [BANKS-1:0] corrected, uncorrectable, error_half;
  logic [8:0]       error_word [BANKS];
  logic             egress_uncorrectable, egress_half;
  logic [7:0]       egress_partition;
  logic [12:0]      egress_word_address;

  c2r_core core (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .in_valid             (pair_valid),
    .in_pair              (pair),
    .in_ready             (pair_ready),
    .in_flushing          (ingress_flushing),
    .pair_taken,
    .pair_taken_units,
    .egress_write,
    .egress_word,
    .egress_almost_full,
    .egress_credit,
    .egress_flushing,
    .egress_flush,
    .notice_sent          (notice_sent_core),
    .notice_sent_sequence (notice_sequence_core),
    .tx_trained           (host_trained_core),
    .egress_enable,
    .next_batch,
    .work_backlog,
    .work_cost,
    .work_step,
    .work_section_words,
    .batch_words_left,
    .work_waiting,
    .batch_event,
    .batch_kind,
    .batch_reason,
    .batch_sequence,
    .batch_rows,
    .egress_words,
    .corrected,
    .uncorrectable,
    .error_half,
    .error_word,
    .egress_uncorrectable,
    .egress_partition,
    .egress_half,
    .egress_word_address
  );

  // credits
  logic [8:0]  ingress_grant;
  logic        units_restart;
  logic [8:0]  units_written;
  logic [2:0][31:0] credit_words;

  credit_control credits (
    .clk                (core_clk),
    .rst                (credit_core_rst),
    .board_rst          (gearing_rst),
    .rx_clk             (rx_sclk),
    .rx_rst             (credit_rx_rst),
    .far_update,
    .far_epoch,
    .far_grant,
    .far_sent,
    .far_received,
    .far_trained,
    .ingress_flushing,
    .pair_taken,
    .pair_taken_units,
    .ingress_enable,
    .work_backlog,
    .work_cost,
    .work_step,
    .work_section_words,
    .batch_words_left,
    .work_waiting,
    .egress_flushing,
    .units_restart,
    .units_written,
    .egress_credit,
    .host_trained       (host_trained_core),
    .epoch              (card_epoch),
    .grant              (ingress_grant),
    .words              (credit_words)
  );

  // egress link
  logic        read_hold, frame_valid, frame_notice, frame_first, frame_last, frame_take, word_read;
  logic [8:0]  start_sent, frame_sent;
  logic [6:0]  frame_length;
  logic [15:0] frame_sequence;
  logic [63:0] word_data;
  logic [1:0]  words_ready;

  egress_fifo egress (
    .write_clk      (core_clk),
    .write_rst      (egress_core_rst),
    .flush          (egress_flush),
    .flushing       (egress_flushing),
    .write          (egress_write),
    .write_word     (egress_word),
    .almost_full    (egress_almost_full),
    .units_restart,
    .units_written,
    .read_clk       (tx_sclk),
    .read_rst       (egress_rst),
    .read_hold,
    .start_sent,
    .frame_valid,
    .frame_notice,
    .frame_first,
    .frame_last,
    .frame_length,
    .frame_sequence,
    .frame_sent,
    .frame_take,
    .word_read,
    .word_data,
    .words_ready
  );

  logic [3:0]  tx_epoch;
  logic [8:0]  tx_grant;
  logic        tx_values_update;
  logic        rx_trained_tx, host_trained_tx;
  logic        rx_trained_sync, rx_in_reset_tx;

  cdc_value #(.WIDTH(13)) grant_crossing (
    .source_clk         (core_clk),
    .source_value       ({card_epoch, ingress_grant}),
    .destination_clk    (tx_sclk),
    .destination_rst    (crossing_tx_rst),
    .destination_value  ({tx_epoch, tx_grant}),
    .destination_update (tx_values_update)
  );

  sync_bit rx_trained_synchronizer   (.clk(tx_sclk), .rst(crossing_tx_rst), .in(rx_trained),  .out(rx_trained_sync));
  sync_bit host_trained_tx_synchronizer (.clk(tx_sclk), .rst(crossing_tx_rst), .in(host_trained_core), .out(host_trained_tx));
  sync_bit #(.RESET_VALUE(1'b1)) rx_reset_tx_synchronizer (.clk(tx_sclk), .rst(crossing_tx_rst), .in(crossing_rx_rst), .out(rx_in_reset_tx));

  // rx_trained keeps its last value while rx_sclk is stopped, so the headers
  // take the receiver as untrained whenever its domain is in reset
  always_ff @(posedge tx_sclk)
    if (crossing_tx_rst) rx_trained_tx <= 1'b0;
    else                 rx_trained_tx <= rx_trained_sync && !rx_in_reset_tx;

  logic        notice_busy, notice_sent, sent_data_frame;
  logic [15:0] notice_sequence, notice_next;

  // number after the last notice confirmed in core_clk, which the transmitter
  // takes at its reset and at a flush
  logic [15:0] notice_start_core, notice_start;
  logic        notice_start_update;

  always_ff @(posedge core_clk)
    if (crossing_core_rst)     notice_start_core <= '0;
    else if (notice_sent_core) notice_start_core <= notice_sequence_core + 1'b1;

  cdc_value #(.WIDTH(16)) notice_start_crossing (
    .source_clk         (core_clk),
    .source_value       (notice_start_core),
    .destination_clk    (tx_sclk),
    .destination_rst    (crossing_tx_rst),
    .destination_value  (notice_start),
    .destination_update (notice_start_update)
  );

  link_tx transmitter (
    .clk             (tx_sclk),
    .rst             (transmitter_rst),
    .epoch           (tx_epoch),
    .grant           (tx_grant),
    .rx_trained      (rx_trained_tx),
    .far_trained     (host_trained_tx),
    .fifo_hold       (read_hold),
    .start_sent,
    .frame_valid,
    .frame_notice,
    .frame_first,
    .frame_last,
    .frame_length,
    .frame_sequence,
    .frame_sent,
    .frame_take,
    .word_read,
    .word_data,
    .words_ready,
    .tx_word,
    .notice_start,
    .notice_busy,
    .notice_sent,
    .notice_sequence,
    .notice_next,
    .sent_data_frame
  );

  // Either domain's reset clears both sides of the notice crossing. A reset of
  // one side alone leaves request and acknowledge apart, and the last
  // confirmation would then arrive a second time.
  logic notice_source_rst, notice_destination_rst;

  reset_sync notice_source_reset (
    .clk     (tx_sclk),
    .rst_in  (notice_tx_rst || crossing_core_rst),
    .rst_out (notice_source_rst)
  );

  reset_sync notice_destination_reset (
    .clk     (core_clk),
    .rst_in  (notice_tx_rst || crossing_core_rst),
    .rst_out (notice_destination_rst)
  );

  cdc_event #(.WIDTH(16)) notice_crossing (
    .source_clk        (tx_sclk),
    .source_rst        (notice_source_rst),
    .source_event      (notice_sent),
    .source_data       (notice_sequence),
    .source_busy       (notice_busy),
    .destination_clk   (core_clk),
    .destination_rst   (notice_destination_rst),
    .destination_event (notice_sent_core),
    .destination_data  (notice_sequence_core)
  );

  // last failure cause, kept until the link trains again
  logic       link_failed, trained_seen;
  logic [1:0] failure_cause;

  always_ff @(posedge core_clk)
    if (crossing_core_rst) begin
      link_failed   <= 1'b0;
      trained_seen  <= 1'b0;
      failure_cause <= '0;
    end else begin
      trained_seen <= monitor_trained;
      if (failure_clock || failure_lane) begin
        link_failed   <= 1'b1;
        failure_cause <= failure_clock ? 2'd1 : 2'd2;
      end else if (monitor_trained && !trained_seen) begin
        link_failed <= 1'b0;
      end
    end

  // registers
  logic [29:0][31:0] core_words;
  logic              event_valid, event_ready;
  logic [47:0]       event_entry;
  logic [15:0][16:0] lanes;

  core_status status (
    .clk                  (core_clk),
    .rst                  (status_core_rst),
    .counter_clear,
    .batch_event,
    .batch_kind,
    .batch_reason,
    .batch_sequence,
    .batch_rows,
    .pair_taken,
    .egress_words,
    .corrected,
    .uncorrectable,
    .error_half,
    .error_word,
    .egress_uncorrectable,
    .egress_partition,
    .egress_half,
    .egress_word          (egress_word_address),
    .failure_clock,
    .failure_lane,
    .rx_clk               (rx_sclk),
    .rx_frame_good        (frame_good),
    .rx_frame_bad         (frame_bad),
    .rx_header_error      (header_error),
    .rx_overflow          (frame_overflow),
    .rx_far_sent          (far_sent),
    .credit_words,
    .status_bits          ({failure_cause, link_failed, clock_active}),
    .words                (core_words),
    .event_valid,
    .event_entry,
    .event_ready
  );

  lane_status lane_tracker (
    .clk          (rx_sclk),
    .rst          (lane_status_rst),
    .delay_load_n,
    .delay_move,
    .align_word,
    .trained      (rx_aligned),
    .lanes
  );

  logic unused;
  assign unused = ^{far_format, rx_values_update, notice_next, notice_start_update, frame_lost, link_up, tx_values_update, sent_data_frame};

  register_block registers (
    .clk             (reg_clk),
    .rst             (reg_rst),
    .spi_sck,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .irq_n,
    .rx_in_reset     (registers_rx_rst),
    .tx_in_reset     (registers_tx_rst),
    .core_in_reset   (registers_core_rst),
    .core_pll_locked (core_locked),
    .tx_pll_locked   (tx_ready),
    .rx_reset        (rx_soft_reset),
    .tx_reset        (tx_soft_reset),
    .core_reset      (core_soft_reset),
    .reg_reset       (reg_soft_reset),
    .core_clk,
    .core_rst        (registers_core_rst),
    .core_words,
    .ingress_enable,
    .egress_enable,
    .counter_clear,
    .event_valid,
    .event_entry,
    .event_ready,
    .host_trained    (host_trained_core),
    .rx_clk          (rx_sclk),
    .rx_rst          (registers_rx_rst),
    .rx_lanes        (lanes),
    .rx_trained
  );

endmodule
