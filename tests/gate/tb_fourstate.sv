`timescale 1ps/1ps

// Every flip-flop of the netlist starts at x, apart from the few that the RTL
// gives an initial value (unknown_start.py), so a control output that is known
// after reset got its value from reset or from known data and not from the
// configuration.
module tb_fourstate;
  import c2r_pkg::*;

  localparam int BIT_PS = 1667;
  localparam logic [15:0] REG_ID      = 16'h0000;
  localparam logic [15:0] REG_STATUS  = 16'h0008;
  localparam logic [15:0] REG_SCRATCH = 16'h000C;

  logic        ref_clk = 1'b0;
  logic        board_rst_n = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso, irq_n;
  logic        rx_clk_p = 1'b0;
  logic [15:0] rx_data_p = '0;
  logic        tx_clk_p;
  logic [15:0] tx_data_p;

  c2r_top dut (.*);

  always #20000 ref_clk = !ref_clk;

  int run_us = 200;
  int samples = 0;
  int unknowns = 0;
  bit seen [64];

  // the first x of every signal is shown, and every x is counted
  task automatic expect_known(input int index, input string name, input logic [15:0] value);
    samples++;
    if (!$isunknown(value)) return;
    unknowns++;
    if (!seen[index]) begin
      seen[index] = 1;
      $display("%0t: x on %s (%b)", $time, name, value);
    end
  endtask

  // host lanes: a word every four bits, the forwarded clock edge aligned
  logic [63:0] ring [64];
  longint      words_sent = 0;
  longint      word_now = 0;
  bit          host_trained = 0;

  initial for (int i = 0; i < 64; i++) ring[i] = '0;

  // the framer stays up to 32 words ahead of the lanes
  task automatic emit(input logic [63:0] word);
    while (words_sent - word_now >= 32) @(word_now);
    ring[words_sent % 64] = word;
    words_sent++;
  endtask

  initial begin
    longint k;
    wait (board_rst_n);
    k = 0;
    forever begin
      #(BIT_PS);
      rx_clk_p = k[0] == 1'b0;
      for (int lane = 0; lane < 16; lane++) rx_data_p[lane] = ring[(k >> 2) % 64][4 * lane + int'(k[1:0])];
      k++;
      word_now = k >> 2;
    end
  end

  function automatic logic [7:0] header_check(input logic [63:0] header);
    logic [7:0] c;
    c = '0;
    for (int i = 63; i >= 8; i--)
      c = {c[6:0], 1'b0} ^ ((c[7] ^ header[i]) ? 8'h07 : 8'h00);
    return c;
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 64; i++)
      c = (c >> 1) ^ ((c[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
    return c;
  endfunction

  task automatic send_idle();
    logic [63:0] header;
    logic [31:0] crc;
    header = '0;
    header[63:60] = FRAME_MAGIC;
    header[59:58] = FRAME_IDLE;
    header[57:56] = 2'd1;
    header[42:34] = 9'd320;
    header[8] = host_trained;
    header[7:0] = header_check(header);
    crc = crc_step(32'hFFFF_FFFF, header);
    emit(header);
    emit({crc, ~crc});
  endtask

  // Training bursts until the receiver reports trained, then idle frames.
  // The host never decodes the card's lanes and calls itself trained 5 us
  // after the card, so that the egress leaves training too.
  initial begin
    wait (board_rst_n);
    forever begin
      if (dut.rx_trained !== 1'b1) begin
        for (int i = 0; i < TRAIN_BURST_WORDS - 1; i++) emit(TRAIN_WORD);
        emit(TRAIN_MARK);
      end
      send_idle();
      repeat (60) emit('0);
    end
  end

  initial begin
    wait (dut.rx_trained === 1'b1);
    $display("%0t: card receiver trained", $time);
    #5_000_000;
    host_trained = 1;
  end

  // board controller
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              output logic [63:0] in);
    logic [63:0] out;
    out = {command, address, 8'h00, data};
    spi_cs_n = 1'b0;
    for (int i = 63; i >= 0; i--) begin
      spi_mosi = out[i];
      #80000;
      spi_sck = 1'b1;
      in[i] = spi_miso;
      #80000;
      spi_sck = 1'b0;
    end
    #80000;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #400000;
  endtask

  initial begin
    logic [63:0] in;
    wait (board_rst_n);
    #3_000_000;
    forever begin
      spi_transfer(8'h80, REG_ID, '0, in);
      $display("%0t: ID reads %08h, status %02h", $time, in[31:0], in[39:32]);
      spi_transfer(8'h00, REG_SCRATCH, 32'h5A5A_0F0F, in);
      spi_transfer(8'h80, REG_STATUS, '0, in);
      $display("%0t: STATUS reads %08h", $time, in[31:0]);
    end
  end

  // checks start once the board reset has ended and both plls have locked
  bit checking = 0;
  bit link_started = 0;

  initial begin
    wait (board_rst_n && dut.core_locked === 1'b1 && dut.tx_ready === 1'b1);
    checking = 1;
    $display("%0t: board reset ended and plls locked, checks start", $time);
    wait (dut.tx_rst === 1'b0);
    link_started = 1;
    $display("%0t: tx domain out of reset, lanes checked", $time);
  end

  // reg_clk: interrupt, and the SPI output while selected
  always @(posedge ref_clk)
    if (checking) begin
      expect_known(0, "irq_n", irq_n);
      if (!spi_cs_n) expect_known(1, "spi_miso", spi_miso);
      expect_known(2, "rx_soft_reset", dut.rx_soft_reset);
      expect_known(3, "tx_soft_reset", dut.tx_soft_reset);
      expect_known(4, "core_soft_reset", dut.core_soft_reset);
      expect_known(5, "reg_soft_reset", dut.reg_soft_reset);
    end

  // tx lanes in the middle of every bit
  always @(tx_clk_p)
    if (link_started) begin
      #(BIT_PS / 2);
      expect_known(6, "tx_clk_p", tx_clk_p);
      expect_known(7, "tx_data_p", tx_data_p);
    end

  // handshakes at unit boundaries, each in its own clock
  always @(posedge dut.rx_sclk)
    if (checking) begin
      expect_known(8, "fifo_write", dut.fifo_write);
      expect_known(9, "fifo_commit", dut.fifo_commit);
      expect_known(10, "fifo_rollback", dut.fifo_rollback);
      expect_known(11, "fifo_marker", dut.fifo_marker);
      expect_known(12, "far_update", dut.far_update);
      expect_known(13, "frame_good", dut.frame_good);
      expect_known(14, "frame_bad", dut.frame_bad);
      expect_known(15, "header_error", dut.header_error);
      expect_known(16, "frame_overflow", dut.frame_overflow);
      expect_known(17, "lane_failed", dut.lane_failed);
      expect_known(18, "rx_trained", dut.rx_trained);
      expect_known(19, "rx_aligned", dut.rx_aligned);
    end

  always @(posedge dut.core_clk)
    if (checking) begin
      expect_known(20, "pair_taken", dut.pair_taken);
      expect_known(21, "ingress_flushing", dut.ingress_flushing);
      expect_known(22, "batch_event", dut.batch_event);
      expect_known(23, "units_restart", dut.units_restart);
      expect_known(24, "egress_credit", dut.egress_credit);
      expect_known(25, "notice_sent_core", dut.notice_sent_core);
      expect_known(26, "host_trained_core", dut.host_trained_core);
      expect_known(27, "clock_active", dut.clock_active);
      expect_known(28, "monitor_trained", dut.monitor_trained);
      expect_known(29, "failure_clock", dut.failure_clock);
      expect_known(30, "failure_lane", dut.failure_lane);
      expect_known(31, "monitor_rx_reset", dut.monitor_rx_reset);
      expect_known(32, "gearing_restart", dut.gearing_restart);
      expect_known(33, "link_failed", dut.link_failed);
      expect_known(34, "trained_seen", dut.trained_seen);
    end

  always @(posedge dut.tx_sclk)
    if (link_started) begin
      expect_known(35, "read_hold", dut.read_hold);
      expect_known(36, "frame_valid", dut.frame_valid);
      expect_known(37, "frame_notice", dut.frame_notice);
      expect_known(38, "frame_first", dut.frame_first);
      expect_known(39, "frame_last", dut.frame_last);
      expect_known(40, "word_read", dut.word_read);
      expect_known(41, "notice_sent", dut.notice_sent);
      expect_known(42, "rx_trained_tx", dut.rx_trained_tx);
      expect_known(43, "host_trained_tx", dut.host_trained_tx);
    end

  // +trace shows the start-up every microsecond
  initial
    if ($test$plusargs("trace"))
      forever begin
        #1_000_000;
        $display("%0t: locked %b%b ready %b%b resets gearing %b core %b rx %b tx %b reg %b trained %b%b clocks %b%b%b",
                 $time, dut.core_locked, dut.\tx_gear.pll_lock , dut.tx_ready, dut.rx_ready, dut.gearing_rst, dut.core_rst,
                 dut.rx_rst, dut.tx_rst, dut.reg_rst, dut.rx_trained, dut.host_trained_tx, dut.core_clk, dut.rx_sclk,
                 dut.tx_sclk);
      end

  initial begin
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 200;
    #1000000;
    board_rst_n = 1'b1;
    #(longint'(run_us) * 1_000_000);
    $display("receiver trained %b, transmitter sees host trained %b", dut.rx_trained, dut.host_trained_tx);
    $display("samples %0d, unknowns %0d", samples, unknowns);
    if (samples > 0 && unknowns == 0) $display("RESULT PASS fourstate at %0t ps", $time);
    else $display("RESULT FAIL fourstate at %0t ps", $time);
    $finish;
  end

endmodule
