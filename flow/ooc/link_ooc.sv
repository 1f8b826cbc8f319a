// out-of-context harness for the link units at their own clocks
module link_ooc
  import c2r_pkg::*;
(
  input  logic          rx_sclk,
  input  logic          tx_sclk,
  input  logic          core_clk,
  input  logic          rx_rst,
  input  logic          tx_rst,
  input  logic          core_rst,

  input  logic [63:0]   raw_word,
  output logic [15:0]   delay_load_n,
  output logic [15:0]   delay_move,
  output logic [15:0]   align_word,
  output logic          rx_status,

  output logic          pair_valid,
  output ingress_pair_t pair,
  input  logic          pair_ready,
  input  logic          ingress_flush,
  output logic          ingress_flushing,

  input  logic [1:0]    egress_write,
  input  egress_word_t  egress_word [2],
  output logic          egress_almost_full,
  input  logic          egress_flush,
  output logic          egress_flushing,
  output logic [8:0]    units_written,

  input  logic [3:0]    epoch,
  input  logic [15:0]   rx_next_start,
  input  logic [15:0]   notice_start,
  input  logic [8:0]    grant,
  input  logic          far_trained,
  output logic [63:0]   tx_word,
  output logic          tx_status,

  input  logic          ingress_enable,
  input  logic [12:0]   work_backlog,
  input  logic [5:0]    work_cost,
  input  logic [13:0]   work_section_words,
  input  logic [15:0]   batch_words_left,
  input  logic          work_waiting,
  output logic          core_status
);

  logic [10:0] space;
  logic        write, commit, rollback, marker;
  logic [63:0] data;
  logic [4:0]  tags;
  logic [23:0] marker_data;
  logic        far_update, far_trained_rx, aligned, trained, good, bad, lost, overflow, header_error, lane_failed, good_toggle;
  logic [3:0]  far_epoch;
  logic [8:0]  far_grant, far_sent, far_received;
  logic [1:0]  far_format;

  link_rx receiver (
    .clk (rx_sclk), .rst (rx_rst), .card_epoch (epoch), .rx_next_start, .raw_word, .delay_load_n, .delay_move, .align_word,
    .fifo_space (space), .fifo_write (write), .fifo_data (data), .fifo_tags (tags),
    .fifo_commit (commit), .fifo_rollback (rollback), .fifo_marker (marker),
    .fifo_marker_data (marker_data), .far_update, .far_epoch, .far_grant, .far_sent,
    .far_received, .far_trained (far_trained_rx), .far_format, .aligned, .trained, .frame_good (good),
    .frame_bad (bad), .frame_lost (lost), .overflow, .header_error, .lane_failed, .good_toggle
  );

  always_ff @(posedge rx_sclk)
    rx_status <= ^{far_update, far_epoch, far_grant, far_sent, far_received, far_trained_rx, far_format,
                   aligned, trained, good, bad, lost, overflow, header_error, lane_failed, good_toggle};

  ingress_fifo ingress (
    .write_clk (rx_sclk), .write_rst (rx_rst), .space, .write, .write_data (data),
    .write_tags (tags), .commit, .rollback, .marker, .marker_data,
    .read_clk (core_clk), .read_rst (core_rst), .flush (ingress_flush),
    .flushing (ingress_flushing), .pair_valid, .pair, .pair_ready
  );

  logic        read_hold, frame_valid, frame_notice, frame_first, frame_last, frame_take, word_read;
  logic [8:0]  start_sent, frame_sent;
  logic [6:0]  frame_length;
  logic [15:0] frame_sequence, notice_sequence, notice_next;
  logic [63:0] word_data;
  logic [1:0]  words_ready;
  logic        notice_sent, sent_data_frame;
  logic        units_restart, egress_credit, host_trained;

  egress_fifo egress (
    .write_clk (core_clk), .write_rst (core_rst), .flush (egress_flush),
    .flushing (egress_flushing), .write (egress_write), .write_word (egress_word),
    .almost_full (egress_almost_full), .units_restart, .units_written,
    .read_clk (tx_sclk), .read_rst (tx_rst), .read_hold, .start_sent, .frame_valid,
    .frame_notice, .frame_first, .frame_last, .frame_length, .frame_sequence, .frame_sent,
    .frame_take, .words_ready, .word_read, .word_data
  );

  // credits and failure detection on the core side
  logic [3:0]       card_epoch;
  logic [8:0]       ingress_grant;
  logic [2:0][31:0] credit_words;

  logic       pair_taken;
  logic [1:0] pair_taken_units;

  always_ff @(posedge core_clk) begin
    pair_taken       <= !core_rst && pair_valid && pair_ready;
    pair_taken_units <= pair.units;
  end

  credit_control credits (
    .clk (core_clk), .rst (core_rst), .board_rst (core_rst), .rx_clk (rx_sclk), .rx_rst, .far_update, .far_epoch,
    .far_grant, .far_sent, .far_received, .far_trained (far_trained_rx), .ingress_flushing,
    .pair_taken, .pair_taken_units, .ingress_enable,
    .work_backlog, .work_cost, .work_section_words, .batch_words_left, .work_waiting, .egress_flushing,
    .units_restart, .units_written, .egress_credit, .host_trained, .epoch (card_epoch),
    .grant (ingress_grant), .words (credit_words)
  );

  logic monitor_rx_reset, gearing_restart, clock_active, monitor_trained, link_up, failure_clock, failure_lane;

  link_monitor monitor (
    .clk (core_clk), .rst (core_rst), .rx_sclk, .rx_lane_failed (lane_failed), .rx_good_toggle (good_toggle),
    .rx_trained (trained), .rx_in_reset (rx_rst), .rx_reset (monitor_rx_reset), .gearing_restart, .clock_active,
    .trained (monitor_trained), .link_up, .failure_clock, .failure_lane
  );

  always_ff @(posedge core_clk)
    core_status <= ^{egress_credit, host_trained, card_epoch, ingress_grant, credit_words, monitor_rx_reset,
                     gearing_restart, clock_active, monitor_trained, link_up, failure_clock, failure_lane};

  link_tx transmitter (
    .clk (tx_sclk), .rst (tx_rst), .epoch, .grant, .rx_trained (trained), .far_trained,
    .fifo_hold (read_hold), .start_sent, .frame_valid, .frame_notice, .frame_first,
    .frame_last, .frame_length, .frame_sequence, .frame_sent, .frame_take, .words_ready,
    .word_read, .word_data, .tx_word, .notice_start, .notice_busy (1'b0), .notice_sent, .notice_sequence,
    .notice_next,
    .sent_data_frame
  );

  always_ff @(posedge tx_sclk)
    tx_status <= ^{notice_sent, notice_sequence, notice_next, sent_data_frame};

endmodule
