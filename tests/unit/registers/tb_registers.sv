// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
// the SPI master draws some of its delays at run time
/* verilator lint_off ZERODLY */
module tb_registers;
  import c2r_pkg::*;

  `include "check.svh"

  logic                clk, core_clk, rx_clk;
  logic                rst, core_rst, rx_rst, tx_in_reset;
  logic                spi_sck, spi_cs_n, spi_mosi, spi_miso, irq_n;
  logic                core_pll_locked, tx_pll_locked;
  logic                rx_reset, tx_reset, core_reset, reg_reset;
  logic [29:0][31:0]   core_words;
  logic                ingress_enable, egress_enable, counter_clear;
  logic                event_valid, event_ready;
  logic [47:0]         event_entry;
  logic [15:0][16:0]   rx_lanes;
  logic                rx_trained, host_trained;

  // reg_clk, core_clk and rx_sclk at unrelated phases
  initial begin
    clk = 1'b0;
    forever #20000 clk = !clk;
  end

  initial begin
    core_clk = 1'b0;
    #2900;
    forever #5333 core_clk = !core_clk;
  end

  // rx_clk_stopped holds rx_sclk low, as a lost forwarded clock does
  bit rx_clk_stopped;

  initial begin
    rx_clk = 1'b0;
    #1100;
    forever begin
      #3333;
      rx_clk = !rx_clk && !rx_clk_stopped;
    end
  end

  register_block dut (
    .clk, .rst,
    .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .irq_n,
    .rx_in_reset (rx_rst), .tx_in_reset, .core_in_reset (core_rst),
    .core_pll_locked, .tx_pll_locked,
    .rx_reset, .tx_reset, .core_reset, .reg_reset,
    .core_clk, .core_rst, .core_words, .ingress_enable, .egress_enable, .counter_clear,
    .event_valid, .event_entry, .event_ready,
    .host_trained, .rx_clk, .rx_rst, .rx_lanes, .rx_trained
  );

  localparam logic [7:0] STATUS_READY     = 8'hA5;
  localparam logic [7:0] STATUS_NOT_READY = 8'hA0;

  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CONTROL       = 16'h0004;
  localparam logic [15:0] STATUS        = 16'h0008;
  localparam logic [15:0] SCRATCH       = 16'h000C;
  localparam logic [15:0] HASH_SEED     = 16'h0010;
  localparam logic [15:0] IRQ_STATUS    = 16'h0014;
  localparam logic [15:0] IRQ_ENABLE    = 16'h0018;
  localparam logic [15:0] COUNTER_CLEAR = 16'h0180;
  localparam logic [15:0] LOG_LEVEL     = 16'h0200;
  localparam logic [15:0] LOG_WORD0     = 16'h0204;
  localparam logic [15:0] LOG_WORD1     = 16'h0208;
  localparam logic [15:0] LOST_EVENTS   = 16'h0164;

  // SPI master at the minimum times of the interface, rising edges counted
  int       spi_edges;
  longint   last_rise;
  bit       miso_timing;
  int       miso_early;

  always @(spi_miso)
    if (!spi_cs_n && miso_timing && !rst) begin
      longint since;
      since = longint'($time) - last_rise;
      if (since < 80000 || since > 130000) miso_early++;
    end

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              input int edges, output logic [7:0] status, output logic [31:0] read_data,
                              output bit miso_clean);
    logic [63:0] out_bits, in_bits;
    out_bits = {command, address, 8'h00, data};
    in_bits = '0;
    spi_edges = 0;
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[63];
    #(80000 + 1000 * $urandom_range(37, 0));
    for (int i = 0; i < edges; i++) begin
      spi_sck = 1'b1;
      last_rise = longint'($time);
      spi_edges++;
      if (i < 64) in_bits[63 - i] = spi_miso;
      #80000;
      spi_sck = 1'b0;
      #40000;
      if (i + 1 < 64) spi_mosi = out_bits[62 - i];
      #40000;
    end
    #(40000 + 1000 * $urandom_range(37, 0));
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #400000;
    status = in_bits[39:32];
    read_data = in_bits[31:0];
    miso_clean = in_bits[63:40] == '0 && (command == 8'h80 || in_bits[31:0] == '0);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
    bit clean;
    spi_transfer(8'h80, address, 32'h0, 64, status, value, clean);
    check(clean, $sformatf("read of %h: MISO high outside the status and data", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, output logic [7:0] status);
    bit          clean;
    logic [31:0] returned;
    spi_transfer(8'h00, address, value, 64, status, returned, clean);
    check(returned == '0, $sformatf("write of %h: MISO high in the data bits", address));
    check(clean, $sformatf("write of %h: MISO high outside the status", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    logic [7:0]  status;
    read_register(address, value, status);
    check(status == STATUS_READY, $sformatf("%s: read of %h status %h", what, address, status));
    check(value == want, $sformatf("%s: %h reads %h, want %h", what, address, value, want));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [7:0] status;
    write_register(address, value, status);
    check(status == STATUS_READY, $sformatf("%s: write of %h status %h", what, address, status));
  endtask

  // core side, log events and counter clears
  logic [47:0] events_waiting [$];
  logic [47:0] log_model [$];
  int          lost_model;
  int          clear_pulses;

  always @(negedge core_clk) begin
    #1;
    event_valid = events_waiting.size() != 0 && !core_rst;
    event_entry = event_valid ? events_waiting[0] : 48'd0;
    #1;
    if (event_valid && event_ready) begin
      logic [47:0] entry;
      entry = events_waiting.pop_front();
      if (log_model.size() < 512) log_model.push_back(entry);
      else lost_model++;
    end
    if (!core_rst && counter_clear) clear_pulses++;
  end

  // Same-cycle pushes and removals are counted from the block's own signals,
  // only to show that the case reached them.
  int push_and_pop;
  always @(posedge clk) if (dut.log_push && dut.log_pop) push_and_pop++;

  function automatic logic [47:0] entry_of(input logic [7:0] kind, input logic [7:0] detail, input logic [31:0] argument);
    return {kind, detail, argument};
  endfunction

  task automatic reg_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_events(input string what);
    int waited;
    waited = 0;
    while (events_waiting.size() != 0 && waited < 20000) begin
      reg_cycles(1);
      waited++;
    end
    reg_cycles(10);
    check(events_waiting.size() == 0, $sformatf("%s: %0d events not taken", what, events_waiting.size()));
  endtask

  task automatic read_log_entry(input string what);
    logic [47:0] want;
    want = log_model.pop_front();
    expect_read(LOG_WORD0, {16'h0, want[39:32], want[47:40]}, $sformatf("%s: word 0", what));
    expect_read(LOG_WORD1, want[31:0], $sformatf("%s: word 1", what));
  endtask

  task automatic reg_reset_now(input int length);
    @(negedge clk);
    rst = 1'b1;
    reg_cycles(length);
    rst = 1'b0;
    log_model.delete();
  endtask

  // The domain named here is reset from the 25th to the 26th rising edge of
  // the next transfer, and its word changes in the reset.
  int reset_window;

  initial begin
    reset_window = 0;
    forever begin
      wait (reset_window != 0 && spi_edges == 25);
      if (reset_window == 2) begin
        rx_rst = 1'b1;
        rx_lanes[9] = 17'h1_0B06;
      end else begin
        core_rst = 1'b1;
        core_words[12] = 32'h3333_4444;
      end
      wait (spi_edges == 26);
      rx_rst = 1'b0;
      core_rst = 1'b0;
      reset_window = 0;
    end
  end

  task automatic reset_between_address_and_decision();
    logic [31:0] value;
    logic [7:0]  status;
    begin_case("a reset of the word's domain between the address and the 28th edge: the word is taken again");
    core_words[12] = 32'h1111_2222;
    rx_lanes[9] = 17'h0_0A05;
    reg_cycles(60);
    reset_window = 1;
    read_register(16'h0130, value, status);
    check(status == STATUS_READY && value == 32'h3333_4444,
          $sformatf("counter read across a core reset: status %h data %h, want the word after the reset", status, value));
    reset_window = 2;
    read_register(16'h0424, value, status);
    check(status == STATUS_READY && value == 32'h0001_0B06,
          $sformatf("LANE 9 read across an rx reset: status %h data %h, want the word after the reset", status, value));
    reg_cycles(60);
    expect_read(16'h0130, 32'h3333_4444, "counter after the core reset");
    expect_read(16'h0424, 32'h0001_0B06, "LANE 9 after the rx reset");
    end_case();
  endtask

  // The forwarded clock stops at the 23rd rising edge, before the request
  // raised there reaches rx_sclk, and the rx domain is reset 1.0 us later,
  // the least time the clock monitor takes.
  bit stop_window;

  initial begin
    stop_window = 0;
    forever begin
      wait (stop_window && spi_edges == 23);
      @(negedge rx_clk);
      rx_clk_stopped = 1'b1;
      #1000000;
      rx_rst = 1'b1;
      stop_window = 0;
    end
  end

  task automatic read_with_rx_clock_stopped();
    logic [31:0] value;
    logic [7:0]  status;
    begin_case("a LANE read while rx_sclk stops before the domain is reset: not ready, never a zero answered ready");
    rx_lanes[5] = 17'h1_0213;
    reg_cycles(60);
    stop_window = 1;
    read_register(16'h0414, value, status);
    check(status == STATUS_NOT_READY || value == 32'h0001_0213,
          $sformatf("LANE 5 read with rx_sclk stopped: status %h data %h, a word never taken answered ready", status, value));
    wait (!stop_window);
    reg_cycles(10);
    read_register(16'h0414, value, status);
    check(status == STATUS_NOT_READY, $sformatf("LANE 5 read with rx_sclk stopped and the rx domain in reset: status %h", status));
    rx_clk_stopped = 1'b0;
    repeat (20) @(negedge rx_clk);
    rx_rst = 1'b0;
    reg_cycles(20);
    expect_read(16'h0414, 32'h0001_0213, "LANE 5 after rx_sclk runs again");
    end_case();
  endtask

  // The core reset ends 5 ns before the first reg_clk edge that samples the
  // 28th rising edge, so the port sees the domain out of reset at the
  // decision while the word's acknowledge is still on its way back.
  bit late_release;

  initial begin
    late_release = 0;
    forever begin
      longint rise, sample;
      wait (late_release && spi_edges == 25);
      core_rst = 1'b1;
      core_words[14] = 32'h5555_6666;
      wait (spi_edges == 27);
      rise = longint'($time) + 160000;
      sample = 20000 + 40000 * ((rise - 20000) / 40000 + 1);
      if (sample - rise < 6000) sample += 40000;
      #(sample - 5000 - longint'($time));
      core_rst = 1'b0;
      late_release = 0;
    end
  end

  task automatic read_after_late_core_release();
    logic [31:0] value;
    logic [7:0]  status;
    begin_case("a core reset that ends just before the decision: not ready, never a zero answered ready");
    core_words[14] = 32'h1111_2222;
    reg_cycles(60);
    late_release = 1;
    read_register(16'h0138, value, status);
    check(status == STATUS_NOT_READY || value == 32'h5555_6666,
          $sformatf("counter read as the core reset ends: status %h data %h, a word not yet taken answered ready", status, value));
    reg_cycles(60);
    expect_read(16'h0138, 32'h5555_6666, "counter after the core reset");
    end_case();
  endtask

  initial begin : main
    logic [31:0] value, held_high;
    logic [7:0]  status;
    bit          clean;
    int          pulses;
    logic [15:0] unused [];
    int          kinds [];
    int          lengths [];

    rst = 1'b1;
    core_rst = 1'b1;
    rx_rst = 1'b1;
    tx_in_reset = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    core_pll_locked = 1'b1;
    tx_pll_locked = 1'b1;
    rx_trained = 1'b0;
    host_trained = 1'b0;
    miso_timing = 1'b1;
    for (int k = 0; k < 30; k++) core_words[k] = {$urandom};
    core_words[29] = 32'h0;
    for (int lane = 0; lane < 16; lane++) rx_lanes[lane] = '0;
    reg_cycles(20);
    rst = 1'b0;
    reg_cycles(5);
    core_rst = 1'b0;
    rx_rst = 1'b0;
    tx_in_reset = 1'b0;
    reg_cycles(100);

    begin_case("reset values, ID and the status byte, MISO low outside its bits");
    expect_read(ID, 32'hC2E0_0101, "ID");
    expect_read(CONTROL, 32'h0000_0300, "CONTROL");
    expect_read(SCRATCH, 32'h0, "SCRATCH");
    expect_read(HASH_SEED, 32'h0, "HASH_SEED");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_read(LOG_LEVEL, 32'h0, "LOG_LEVEL");
    expect_read(LOG_WORD0, 32'h0, "LOG_WORD0");
    expect_read(LOG_WORD1, 32'h0, "LOG_WORD1");
    check(irq_n, "irq_n low after reset");
    check(ingress_enable && egress_enable, "enables low after reset");
    check(!rx_reset && !tx_reset && !core_reset && !reg_reset, "soft reset high after reset");
    check(miso_early == 0, $sformatf("%0d MISO changes outside 80 to 130 ns after a rising edge", miso_early));
    end_case();

    begin_case("SCRATCH and IRQ_ENABLE read back, writes to read-only and unused addresses ignored");
    for (int n = 0; n < 4; n++) begin
      value = $urandom;
      expect_write(SCRATCH, value, "SCRATCH");
      expect_read(SCRATCH, value, "SCRATCH");
    end
    expect_write(IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_read(IRQ_ENABLE, 32'h0000_07FF, "IRQ_ENABLE unused bits");
    expect_write(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_write(ID, 32'h1234_5678, "ID");
    expect_read(ID, 32'hC2E0_0101, "ID after a write");
    expect_write(HASH_SEED, 32'h1234_5678, "HASH_SEED");
    expect_read(HASH_SEED, 32'h0, "HASH_SEED after a write");
    expect_write(LOG_LEVEL, 32'h1FF, "LOG_LEVEL");
    expect_read(LOG_LEVEL, 32'h0, "LOG_LEVEL after a write");
    unused = '{16'h001C, 16'h0020, 16'h00FC, 16'h020C, 16'h0444, 16'h0500, 16'hFFFC};
    foreach (unused[i]) begin
      expect_write(unused[i], 32'hFFFF_FFFF, "unused address");
      expect_read(unused[i], 32'h0, "unused address");
    end
    expect_read(SCRATCH, value, "SCRATCH after unused writes");
    end_case();

    begin_case("CONTROL: soft reset levels, reg_reset pulse reading 0, enables in core_clk");
    expect_write(CONTROL, 32'h0000_0007, "CONTROL");
    check(rx_reset && tx_reset && core_reset && !reg_reset, "soft resets not held by CONTROL bits 2:0");
    expect_read(CONTROL, 32'h0000_0007, "CONTROL resets, enables off");
    repeat (200) @(negedge core_clk);
    check(!ingress_enable && !egress_enable, "enables high after CONTROL bits 8 and 9 were written 0");
    expect_write(CONTROL, 32'h0000_0200, "CONTROL");
    check(!rx_reset && !tx_reset && !core_reset, "soft resets not released");
    repeat (200) @(negedge core_clk);
    check(!ingress_enable && egress_enable, "ingress_enable and egress_enable not as CONTROL bits 8 and 9");
    expect_write(CONTROL, 32'h0000_0100, "CONTROL");
    repeat (200) @(negedge core_clk);
    check(ingress_enable && !egress_enable, "ingress_enable and egress_enable not as CONTROL bits 8 and 9");
    pulses = 0;
    fork
      expect_write(CONTROL, 32'h0000_0308, "CONTROL reg_reset");
      repeat (400) begin
        @(negedge clk);
        if (reg_reset) pulses++;
      end
    join
    check(pulses >= 1, "no reg_reset after a write of CONTROL bit 3");
    expect_read(CONTROL, 32'h0000_0300, "CONTROL bit 3 reads 0");
    end_case();

    begin_case("counter, credit and work registers, 64-bit counters read as one value");
    for (int k = 0; k < 26; k++) core_words[k] = $urandom;
    core_words[25] = 32'd0;
    for (int k = 26; k < 29; k++) core_words[k] = $urandom;
    reg_cycles(60);
    for (int k = 0; k < 25; k++) expect_read(16'h0100 + 16'(4 * k), core_words[k], $sformatf("counter word %0d", k));
    expect_read(LOST_EVENTS, 32'd0, "lost events");
    expect_read(16'h0300, core_words[26], "INGRESS_CREDIT");
    expect_read(16'h0304, core_words[27], "EGRESS_CREDIT");
    expect_read(16'h0308, core_words[28], "WORK_QUEUED");
    for (int pair = 0; pair < 5; pair++) begin
      logic [15:0] low;
      low = 16'h0100 + 16'(8 * pair);
      expect_read(low, core_words[2 * pair], $sformatf("counter %h low", low));
      held_high = core_words[2 * pair + 1];
      core_words[2 * pair] = $urandom;
      core_words[2 * pair + 1] = held_high + 32'd1;
      reg_cycles(60);
      expect_read(low + 16'd4, held_high, $sformatf("counter %h high word latched by the low read", low));
      expect_read(low, core_words[2 * pair], $sformatf("counter %h low, again", low));
      expect_read(low + 16'd4, core_words[2 * pair + 1], $sformatf("counter %h high, again", low));
    end
    end_case();

    begin_case("a counter read returns a snapshot no more than 1 us old");
    for (int n = 0; n < 6; n++) begin
      value = $urandom;
      fork
        begin
          logic [31:0] got;
          read_register(16'h0130, got, status);
          check(status == STATUS_READY && got == value, $sformatf("read %h status %h, want %h changed 1.0 us before the 28th edge", got, status, value));
        end
        begin
          wait (spi_edges == 21);
          #(160000 * 7 - 1000000 - 1000 * n);
          core_words[12] = value;
        end
      join
    end
    end_case();

    begin_case("COUNTER_CLEAR: one counter_clear pulse in core_clk for a write of 1, none for 0");
    clear_pulses = 0;
    expect_write(COUNTER_CLEAR, 32'h0000_0001, "COUNTER_CLEAR");
    reg_cycles(50);
    check(clear_pulses == 1, $sformatf("%0d counter_clear pulses for one write of 1", clear_pulses));
    expect_write(COUNTER_CLEAR, 32'hFFFF_FFFE, "COUNTER_CLEAR");
    reg_cycles(50);
    check(clear_pulses == 1, $sformatf("%0d counter_clear pulses after a write of 0 to bit 0", clear_pulses));
    expect_write(COUNTER_CLEAR, 32'h0000_0001, "COUNTER_CLEAR");
    expect_write(COUNTER_CLEAR, 32'h0000_0001, "COUNTER_CLEAR");
    reg_cycles(50);
    check(clear_pulses == 3, $sformatf("%0d counter_clear pulses for three writes of 1", clear_pulses));
    end_case();

    begin_case("error log: entries in order with kind, detail and argument, LOG_WORD1 removes, empty reads zero");
    events_waiting.push_back(entry_of(1, 3, 32'h0000_1234));
    events_waiting.push_back(entry_of(2, 9, 32'h0000_FFFF));
    events_waiting.push_back(entry_of(3, 1, 32'h0000_01AB));
    events_waiting.push_back(entry_of(4, 0, 32'h0));
    events_waiting.push_back(entry_of(6, 200, 32'h0000_3FFF));
    events_waiting.push_back(entry_of(9, 0, 32'h0000_0077));
    wait_events("six events");
    expect_read(LOG_LEVEL, 32'd6, "LOG_LEVEL");
    expect_read(LOG_WORD0, {16'h0, 8'd3, 8'd1}, "LOG_WORD0 read twice");
    for (int n = 0; n < 6; n++) begin
      read_log_entry($sformatf("entry %0d", n));
      expect_read(LOG_LEVEL, 32'(5 - n), "LOG_LEVEL after a removal");
    end
    expect_read(LOG_WORD0, 32'h0, "LOG_WORD0 of an empty log");
    expect_read(LOG_WORD1, 32'h0, "LOG_WORD1 of an empty log");
    expect_read(LOG_LEVEL, 32'd0, "LOG_LEVEL of an empty log");
    end_case();

    begin_case("log events set IRQ_STATUS bits 0 to 5 and 8, irq_n follows IRQ_ENABLE, a write of 1 clears");
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    expect_write(IRQ_ENABLE, 32'h0000_0001, "IRQ_ENABLE");
    kinds = '{1, 2, 3, 4, 5, 6, 7, 9};
    foreach (kinds[i]) begin
      int          kind;
      logic [31:0] want;
      kind = kinds[i];
      case (kind)
        1: want = 32'h001;
        2: want = 32'h002;
        3: want = 32'h004;
        5: want = 32'h008;
        6: want = 32'h010;
        7: want = 32'h020;
        default: want = 32'h000;
      endcase
      events_waiting.push_back(entry_of(8'(kind), 8'd1, 32'(kind)));
      wait_events("irq event");
      expect_read(IRQ_STATUS, want | 32'h100, $sformatf("IRQ_STATUS after an event of kind %0d", kind));
      check(irq_n == !want[0], $sformatf("irq_n %0b after an event of kind %0d with bit 0 enabled", irq_n, kind));
      read_log_entry($sformatf("kind %0d", kind));
      expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
      expect_read(IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS cleared after kind %0d", kind));
      reg_cycles(3);
      check(irq_n, "irq_n low with IRQ_STATUS clear");
    end
    expect_write(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    end_case();

    begin_case("a write of 1 to IRQ_STATUS bit 8 while the log is not empty leaves it set");
    expect_write(IRQ_ENABLE, 32'h0000_0100, "IRQ_ENABLE");
    events_waiting.push_back(entry_of(3, 1, 32'h55));
    wait_events("one event");
    expect_write(IRQ_STATUS, 32'h0000_0104, "IRQ_STATUS");
    expect_read(IRQ_STATUS, 32'h0000_0100, "IRQ_STATUS bit 8 with the log not empty");
    check(!irq_n, "irq_n high with bit 8 set and enabled");
    read_log_entry("the one event");
    expect_write(IRQ_STATUS, 32'h0000_0100, "IRQ_STATUS");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS bit 8 with the log empty");
    reg_cycles(3);
    check(irq_n, "irq_n low with nothing set");
    expect_write(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    end_case();

    begin_case("a full log keeps its oldest 512 entries, counts the lost events and sets IRQ_STATUS bit 9");
    lost_model = 0;
    for (int n = 0; n < 517; n++) events_waiting.push_back(entry_of(8'(1 + n % 7), 8'(n % 256), 32'(n)));
    wait_events("517 events");
    expect_read(LOG_LEVEL, 32'd512, "LOG_LEVEL of a full log");
    expect_read(LOST_EVENTS, 32'd5, "lost events");
    expect_read(IRQ_STATUS, 32'h0000_033F, "IRQ_STATUS with a full log");
    read_log_entry("oldest");
    read_log_entry("second");
    events_waiting.push_back(entry_of(7, 2, 32'hABCD));
    events_waiting.push_back(entry_of(7, 2, 32'hABCE));
    events_waiting.push_back(entry_of(7, 2, 32'hABCF));
    wait_events("three more");
    expect_read(LOG_LEVEL, 32'd512, "LOG_LEVEL full again");
    expect_read(LOST_EVENTS, 32'd6, "lost events");
    expect_write(COUNTER_CLEAR, 32'h1, "COUNTER_CLEAR");
    expect_read(LOST_EVENTS, 32'd0, "lost events after COUNTER_CLEAR");
    for (int n = 0; n < 5; n++) read_log_entry($sformatf("entry %0d of the full log", n + 2));
    end_case();

    begin_case("events entering the log while LOG_WORD1 is read: none lost, none repeated");
    reg_reset_now(20);
    reg_cycles(20);
    push_and_pop = 0;
    for (int n = 0; n < 8; n++) events_waiting.push_back(entry_of(5, 0, 32'(1000 + n)));
    wait_events("eight events");
    fork
      for (int n = 0; n < 40; n++) begin
        logic [31:0] want;
        want = log_model.pop_front()[31:0];
        expect_read(LOG_WORD1, want, $sformatf("entry %0d read under traffic", n));
      end
      for (int n = 0; n < 40; n++) begin
        wait (spi_edges < 64);
        wait (spi_edges == 64);
        #(1000 * $urandom_range(400, 0));
        events_waiting.push_back(entry_of(8'd5, 8'd0, 32'(2000 + n)));
      end
    join
    wait_events("traffic");
    expect_read(LOG_LEVEL, 32'(log_model.size()), "LOG_LEVEL after traffic");
    while (log_model.size() != 0) read_log_entry("left after traffic");
    check(push_and_pop >= 1, "no push met a removal in the same cycle");
    end_case();

    begin_case("transfers of other lengths or commands have no effect, LOG_WORD1 removes nothing");
    events_waiting.push_back(entry_of(2, 9, 32'h4242));
    wait_events("one event");
    expect_write(SCRATCH, 32'h0000_5555, "SCRATCH");
    lengths = '{63, 65, 40, 96};
    foreach (lengths[i]) begin
      spi_transfer(8'h00, SCRATCH, 32'hDEAD_BEEF, lengths[i], status, value, clean);
      spi_transfer(8'h80, LOG_WORD1, 32'h0, lengths[i], status, value, clean);
    end
    spi_transfer(8'h01, SCRATCH, 32'hDEAD_BEEF, 64, status, value, clean);
    spi_transfer(8'h81, LOG_WORD1, 32'h0, 64, status, value, clean);
    spi_transfer(8'hC0, LOG_WORD1, 32'h0, 64, status, value, clean);
    expect_read(SCRATCH, 32'h0000_5555, "SCRATCH after transfers of other lengths and commands");
    expect_read(LOG_LEVEL, 32'd1, "LOG_LEVEL after reads of other lengths and commands");
    read_log_entry("the kept entry");
    end_case();

    begin_case("a read of LOG_WORD1 from an empty log removes nothing, even an entry that arrives before it ends");
    expect_read(LOG_LEVEL, 32'd0, "LOG_LEVEL before the read");
    fork
      expect_read(LOG_WORD1, 32'h0, "LOG_WORD1 of an empty log");
      begin
        wait (spi_edges == 40);
        events_waiting.push_back(entry_of(8'd3, 8'd1, 32'h0000_0123));
      end
    join
    wait_events("one event");
    expect_read(LOG_LEVEL, 32'd1, "LOG_LEVEL after an event that arrived during the read");
    if (log_model.size() != 0) read_log_entry("the event that arrived during the read");
    end_case();

    begin_case("STATUS and LANE from the domains, PLLs and lanes, IRQ_STATUS bits 6 and 7 on training");
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
    core_words[29] = 32'h0000_000B;
    for (int lane = 0; lane < 16; lane++)
      rx_lanes[lane] = {1'b1, 3'd0, 1'b0, 2'd0, 2'(lane), 1'b0, 7'(lane * 7 + 3)};
    rx_trained = 1'b1;
    reg_cycles(100);
    expect_read(STATUS, 32'hFFFF_051B, "STATUS, receiver trained, link failed with cause 2, clock present");
    read_register(IRQ_STATUS, value, status);
    check(value[6] && !value[7], $sformatf("IRQ_STATUS %h, bit 6 alone of the two after the receiver trained", value));
    host_trained = 1'b1;
    core_pll_locked = 1'b0;
    core_words[29] = 32'h0000_0005;
    rx_lanes[5][16] = 1'b0;
    reg_cycles(100);
    expect_read(STATUS, 32'hFFDF_0217, "STATUS, host trained, core PLL unlocked, failure cause 1");
    value = 32'h0;
    read_register(IRQ_STATUS, value, status);
    check(value[7] && value[6], $sformatf("IRQ_STATUS %h, bits 6 and 7 not both set", value));
    core_pll_locked = 1'b1;
    tx_in_reset = 1'b1;
    reg_cycles(20);
    expect_read(STATUS, 32'hFFDF_025F, "STATUS with the tx domain in reset");
    tx_in_reset = 1'b0;
    for (int lane = 0; lane < 16; lane++)
      expect_read(16'h0400 + 16'(4 * lane), {15'd0, rx_lanes[lane]}, $sformatf("LANE %0d", lane));
    end_case();

    begin_case("not ready while the addressed domain is in reset: A0, zero data, an ignored write flagged in bit 10");
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
    clear_pulses = 0;
    core_rst = 1'b1;
    reg_cycles(10);
    read_register(16'h0100, value, status);
    check(status == STATUS_NOT_READY && value == 32'h0, $sformatf("counter read in core reset: status %h data %h", status, value));
    read_register(16'h0300, value, status);
    check(status == STATUS_NOT_READY && value == 32'h0, $sformatf("INGRESS_CREDIT read in core reset: status %h data %h", status, value));
    write_register(COUNTER_CLEAR, 32'h1, status);
    check(status == STATUS_NOT_READY, $sformatf("COUNTER_CLEAR write in core reset: status %h", status));
    expect_read(SCRATCH, 32'h0000_5555, "SCRATCH in core reset");
    read_register(IRQ_STATUS, value, status);
    check(value[10], $sformatf("IRQ_STATUS %h, bit 10 not set by the ignored write", value));
    read_register(STATUS, value, status);
    check(status == STATUS_READY && value[7], $sformatf("STATUS %h in core reset, status %h", value, status));
    core_rst = 1'b0;
    reg_cycles(50);
    check(clear_pulses == 0, "the write in core reset cleared the counters");
    rx_rst = 1'b1;
    reg_cycles(10);
    read_register(16'h0400, value, status);
    check(status == STATUS_NOT_READY && value == 32'h0, $sformatf("LANE 0 read in rx reset: status %h data %h", status, value));
    expect_read(16'h0100, core_words[0], "counter read in rx reset");
    rx_rst = 1'b0;
    reg_cycles(100);
    expect_read(16'h0400, {15'd0, rx_lanes[0]}, "LANE 0 after the rx reset");
    end_case();

    begin_case("a core reset after the 28th edge: the read keeps its data, the write is ignored and flagged");
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
    core_words[2] = 32'h0BAD_F00D;
    reg_cycles(60);
    fork
      read_register(16'h0108, value, status);
      begin
        wait (spi_edges == 29);
        core_rst = 1'b1;
        wait (spi_cs_n);
        core_rst = 1'b0;
      end
    join
    check(status == STATUS_READY && value == 32'h0BAD_F00D, $sformatf("read with a core reset after edge 28: status %h data %h", status, value));
    reg_cycles(50);
    clear_pulses = 0;
    fork
      write_register(COUNTER_CLEAR, 32'h1, status);
      begin
        wait (spi_edges == 29);
        core_rst = 1'b1;
        wait (spi_cs_n);
        #1000000;
        core_rst = 1'b0;
      end
    join
    check(status == STATUS_READY, $sformatf("write with a core reset after edge 28: status %h", status));
    reg_cycles(60);
    check(clear_pulses == 0, "a write that ended in core reset cleared the counters");
    read_register(IRQ_STATUS, value, status);
    check(value[10], $sformatf("IRQ_STATUS %h, bit 10 not set by the write that ended in core reset", value));
    end_case();

    begin_case("a write answered not ready is ignored when its domain leaves reset before the end");
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
    reg_cycles(50);
    clear_pulses = 0;
    core_rst = 1'b1;
    reg_cycles(5);
    fork
      write_register(COUNTER_CLEAR, 32'h1, status);
      begin
        wait (spi_edges == 36);
        core_rst = 1'b0;
      end
    join
    check(status == STATUS_NOT_READY, $sformatf("write with the core in reset at edge 28: status %h", status));
    reg_cycles(60);
    check(clear_pulses == 0, "a write answered A0 cleared the counters");
    read_register(IRQ_STATUS, value, status);
    check(value[10], $sformatf("IRQ_STATUS %h, bit 10 not set by the write answered A0", value));
    end_case();

    reset_between_address_and_decision();
    read_with_rx_clock_stopped();
    read_after_late_core_release();

    begin_case("domain resets and link training are not logged by this image");
    rx_trained = 1'b0;
    host_trained = 1'b0;
    reg_cycles(50);
    reg_reset_now(20);
    reg_cycles(50);
    expect_read(LOG_LEVEL, 32'd0, "LOG_LEVEL after the reg reset");
    rx_rst = 1'b1;
    tx_in_reset = 1'b1;
    reg_cycles(30);
    rx_rst = 1'b0;
    tx_in_reset = 1'b0;
    reg_cycles(30);
    rx_trained = 1'b1;
    host_trained = 1'b1;
    reg_cycles(100);
    expect_read(LOG_LEVEL, 32'd0, "LOG_LEVEL after domain resets and training");
    end_case();

    begin_case("a reg reset with both links trained leaves IRQ_STATUS and the log at their reset values");
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
    reg_reset_now(20);
    reg_cycles(100);
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after the reg reset");
    expect_read(LOG_LEVEL, 32'h0, "LOG_LEVEL after the reg reset");
    end_case();

    begin_case("reg reset: reset values, irq_n high, status 00 with MISO low, a transfer in progress discarded");
    rx_trained = 1'b0;
    host_trained = 1'b0;
    reg_reset_now(20);
    reg_cycles(100);
    expect_write(SCRATCH, 32'h7777_7777, "SCRATCH");
    expect_write(IRQ_ENABLE, 32'h0000_0001, "IRQ_ENABLE");
    events_waiting.push_back(entry_of(1, 4, 32'h99));
    wait_events("one event");
    check(!irq_n, "irq_n high with bit 0 set and enabled");
    miso_timing = 1'b0;
    fork
      begin
        spi_transfer(8'h80, ID, 32'h0, 64, status, value, clean);
        check(status == 8'h00 && value == 32'h0 && clean, $sformatf("read in reg reset: status %h data %h", status, value));
      end
      begin
        @(negedge clk);
        rst = 1'b1;
        reg_cycles(3);
        check(irq_n, "irq_n low in reg reset");
        wait (spi_cs_n);
        reg_cycles(2);
        rst = 1'b0;
      end
    join
    log_model.delete();
    expect_read(SCRATCH, 32'h0, "SCRATCH after the reg reset");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the reg reset");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after the reg reset");
    expect_read(LOG_LEVEL, 32'h0, "LOG_LEVEL after the reg reset");
    expect_read(CONTROL, 32'h0000_0300, "CONTROL after the reg reset");
    fork
      write_register(SCRATCH, 32'h1234_5678, status);
      begin
        wait (spi_edges == 40);
        @(negedge clk);
        rst = 1'b1;
        reg_cycles(16);
        rst = 1'b0;
      end
    join
    expect_read(SCRATCH, 32'h0, "SCRATCH after a write cut by the reg reset");
    miso_timing = 1'b1;
    end_case();

    begin_case("a transfer whose spi_cs_n was low when the reg reset ended is discarded");
    miso_timing = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    reg_cycles(4);
    fork
      write_register(SCRATCH, 32'hBEEF_0001, status);
      begin
        @(negedge clk);
        rst = 1'b0;
      end
    join
    miso_timing = 1'b1;
    expect_read(SCRATCH, 32'h0, "SCRATCH after a write begun in the reg reset");
    end_case();

    begin_case("a transfer whose spi_cs_n falls in the first reg_clk cycle after the reset is served");
    @(negedge clk);
    rst = 1'b1;
    reg_cycles(16);
    rst = 1'b0;
    @(posedge clk);
    #1000;
    write_register(SCRATCH, 32'hC0FF_EE01, status);
    check(status == STATUS_READY, $sformatf("first transfer after the reset: status %h", status));
    expect_read(SCRATCH, 32'hC0FF_EE01, "SCRATCH written in the first cycle after the reset");
    check(miso_early == 0, $sformatf("%0d MISO changes outside 80 to 130 ns after a rising edge", miso_early));
    end_case();

    begin_case("an unused address inside a domain's range is answered as that domain: zero, not ready in its reset");
    expect_write(IRQ_STATUS, 32'hFFFF_FFFF, "IRQ_STATUS");
    clear_pulses = 0;
    unused = '{16'h0168, 16'h017C, 16'h0184, 16'h01FC, 16'h030C, 16'h03FC};
    foreach (unused[i]) begin
      expect_write(unused[i], 32'hFFFF_FFFF, "unused core address");
      expect_read(unused[i], 32'h0, "unused core address");
    end
    core_rst = 1'b1;
    reg_cycles(10);
    foreach (unused[i]) begin
      read_register(unused[i], value, status);
      check(status == STATUS_NOT_READY && value == 32'h0, $sformatf("read of %h in core reset: status %h data %h", unused[i], status, value));
    end
    write_register(16'h0168, 32'h1, status);
    check(status == STATUS_NOT_READY, $sformatf("write of 0168 in core reset: status %h", status));
    read_register(IRQ_STATUS, value, status);
    check(value[10], $sformatf("IRQ_STATUS %h, bit 10 not set by the write to an unused core address in reset", value));
    expect_read(16'h0440, 32'h0, "0440, outside the LANE range, in core reset");
    core_rst = 1'b0;
    rx_rst = 1'b1;
    reg_cycles(10);
    read_register(16'h043C, value, status);
    check(status == STATUS_NOT_READY, $sformatf("LANE 15 read in rx reset: status %h", status));
    expect_read(16'h0440, 32'h0, "0440 in rx reset");
    rx_rst = 1'b0;
    reg_cycles(100);
    check(clear_pulses == 0, "a write to an unused core address cleared the counters");
    end_case();

    begin_case("a high counter word read alone: latched by the last low read of its counter, else as it is");
    for (int k = 0; k < 10; k++) core_words[k] = $urandom;
    reg_cycles(60);
    expect_read(16'h0108, core_words[2], "counter 0108 low");
    held_high = core_words[3];
    core_words[3] = held_high ^ 32'h0F0F_0F0F;
    reg_cycles(60);
    expect_read(SCRATCH, 32'hC0FF_EE01, "SCRATCH between the two halves");
    expect_read(16'h0104, core_words[1], "the high word of another counter");
    expect_read(16'h010C, held_high, "counter 0108 high after other reads, latched");
    expect_read(16'h0110, core_words[4], "counter 0110 low");
    expect_read(16'h010C, core_words[3], "counter 0108 high after the low read of another counter");
    expect_read(16'h0108, core_words[2], "counter 0108 low, again");
    held_high = core_words[3];
    core_words[3] = 32'h0000_0000;
    core_rst = 1'b1;
    reg_cycles(10);
    core_rst = 1'b0;
    reg_cycles(60);
    expect_read(16'h010C, held_high, "counter 0108 high after a core reset, still latched");
    reg_reset_now(16);
    reg_cycles(20);
    core_words[3] = 32'h1357_9BDF;
    reg_cycles(60);
    expect_read(16'h010C, 32'h1357_9BDF, "counter 0108 high after a reg reset, as it is");
    end_case();

    begin_case("a read of COUNTER_CLEAR returns zero and clears nothing");
    clear_pulses = 0;
    expect_read(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    core_rst = 1'b1;
    reg_cycles(10);
    read_register(COUNTER_CLEAR, value, status);
    check(status == STATUS_NOT_READY && value == 32'h0, $sformatf("COUNTER_CLEAR read in core reset: status %h data %h", status, value));
    core_rst = 1'b0;
    reg_cycles(60);
    check(clear_pulses == 0, $sformatf("%0d counter_clear pulses after reads of COUNTER_CLEAR", clear_pulses));
    end_case();

    begin_case("core events offered during a reg reset are logged in order once it ends");
    @(negedge clk);
    rst = 1'b1;
    reg_cycles(4);
    log_model.delete();
    events_waiting.push_back(entry_of(1, 5, 32'h0000_0A01));
    events_waiting.push_back(entry_of(2, 9, 32'h0000_0A02));
    reg_cycles(16);
    check(events_waiting.size() != 0, "every event taken while the reg domain was in reset");
    rst = 1'b0;
    wait_events("events offered in the reset");
    expect_read(LOG_LEVEL, 32'd2, "LOG_LEVEL after the reset");
    read_log_entry("first event offered in the reset");
    read_log_entry("second event offered in the reset");
    read_register(IRQ_STATUS, value, status);
    check(value[0] && value[1], $sformatf("IRQ_STATUS %h, bits 0 and 1 not set by the events", value));
    end_case();

    finish_report();
  end

  initial begin
    #100_000_000_000;
    $display("MISS time-out after 100 ms");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
