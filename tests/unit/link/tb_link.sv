// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
module tb_link;
  import c2r_pkg::*;

  `include "check.svh"

  // rx_sclk 150 MHz writes, core_clk 93.75 MHz reads, unrelated phases
  logic write_clk, read_clk;
  logic write_rst, read_rst;

  initial begin
    write_clk = 1'b0;
    #1700;
    forever #3333 write_clk = !write_clk;
  end

  initial begin
    read_clk = 1'b0;
    forever #5333 read_clk = !read_clk;
  end

  logic [10:0]   space;
  logic          write;
  logic [63:0]   write_data;
  logic [4:0]    write_tags;
  logic          commit, rollback, marker;
  logic [23:0]   marker_data;
  logic          flush, flushing;
  logic          pair_valid, pair_ready;
  ingress_pair_t pair;

  ingress_fifo dut (
    .write_clk, .write_rst, .space,
    .write, .write_data, .write_tags, .commit, .rollback, .marker, .marker_data,
    .read_clk, .read_rst, .flush, .flushing,
    .pair_valid, .pair, .pair_ready
  );

  int cycle;
  always @(posedge read_clk) cycle = cycle + 1;

  // pairs the core must read, in order
  ingress_pair_t expected [$];
  ingress_pair_t frame [$];
  int            pairs_read;
  int            ready_percent;
  bit            reading;

  // reader on core_clk; a pair seen here with pair_ready set is taken at the next edge
  always @(negedge read_clk) begin
    if (read_rst) pair_ready = 1'b0;
    else begin
      pair_ready = reading && int'($urandom_range(99, 0)) < ready_percent;
      if (pair_valid && pair_ready) begin
        check(!flushing, "pair read while flushing");
        if (expected.size() == 0) check(1'b0, $sformatf("pair %h with nothing committed", pair));
        else begin
          ingress_pair_t want;
          want = expected.pop_front();
          check(pair == want, $sformatf("pair %0d: got %b%b%b%0d %h, want %b%b%b%0d %h", pairs_read,
                                        pair.abort, pair.first, pair.last, pair.units, pair.data,
                                        want.abort, want.first, want.last, want.units, want.data));
        end
        pairs_read++;
      end
    end
  end

  int least_space;
  always @(negedge write_clk) if (!write_rst && int'(space) < least_space) least_space = int'(space);

  // read pointer steps
  // the write side decodes the synchronized read pointer into its space, and
  // a synchronizer can catch the bits of one step half changed, so every
  // value that such a sample decodes to must lie between the old and the new
  // pointer. steps into and out of a reset or flush are left out.
  function automatic logic [9:0] binary_of(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic int torn_worst(input logic [9:0] old_gray, input logic [9:0] new_gray);
    int low, span, value, worst;
    low = int'(binary_of(old_gray));
    span = (int'(binary_of(new_gray)) - low + 1024) % 1024;
    worst = -1;
    for (int subset = 0; subset < 1024; subset++)
      if ((10'(subset) & ~(old_gray ^ new_gray)) == '0) begin
        value = int'(binary_of(old_gray ^ 10'(subset)));
        if ((value - low + 1024) % 1024 > span && worst < 0) worst = value;
      end
    return worst;
  endfunction

  int         read_steps, read_unsafe;
  string      read_example;
  logic [9:0] read_last;
  bit         read_held;

  always @(negedge read_clk) begin
    int worst;
    if (!read_rst && !dut.read_hold && !read_held && dut.read_gray != read_last) begin
      read_steps++;
      worst = torn_worst(read_last, dut.read_gray);
      if (worst >= 0) begin
        if (read_unsafe == 0)
          read_example = $sformatf("pair %0d to %0d changes Gray bits %b, a sample between them decodes to %0d",
                                   binary_of(read_last), binary_of(dut.read_gray), read_last ^ dut.read_gray, worst);
        read_unsafe++;
      end
    end
    read_last = dut.read_gray;
    read_held = read_rst || dut.read_hold;
  end

  // writer on rx_sclk
  task automatic idle_write();
    write = 1'b0;
    write_data = '0;
    write_tags = '0;
    commit = 1'b0;
    rollback = 1'b0;
    marker = 1'b0;
    marker_data = '0;
  endtask

  // every write starts on a falling edge of rx_sclk
  task automatic wait_space(input int words);
    @(negedge write_clk);
    while (int'(space) < words) @(negedge write_clk);
  endtask

  // one frame of 2 to 64 words; tags ride on the odd word, units arrive as an integer
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic send_frame(input int words, input bit good, input bit first_pair, input bit last_pair,
                            input int units, input bit with_marker, input logic [23:0] marker_value);
    frame.delete();
    wait_space(words + 4);
    for (int w = 0; w < words; w += 2) begin
      ingress_pair_t p;
      p.abort = 1'b0;
      p.first = first_pair && w == 0;
      p.last = last_pair && w == words - 2;
      p.units = w == words - 2 ? 2'(units) : 2'd0;
      p.data = {$urandom, $urandom, $urandom, $urandom};
      frame.push_back(p);
      for (int k = 0; k < 2; k++) begin
        write = 1'b1;
        write_data = p.data[64*k +: 64];
        write_tags = k == 1 ? {p.abort, p.first, p.last, p.units} : 5'h00;
        @(negedge write_clk);
        idle_write();
        if (int'($urandom_range(9, 0)) == 0) @(negedge write_clk);
      end
    end

    // the check word comes after the payload
    repeat (1 + int'($urandom_range(2, 0))) @(negedge write_clk);
    if (good) begin
      commit = 1'b1;
      foreach (frame[i]) expected.push_back(frame[i]);
    end else begin
      rollback = 1'b1;
      marker = with_marker;
      marker_data = marker_value;
      if (with_marker) expected.push_back(marker_pair(marker_value));
    end
    @(negedge write_clk);
    idle_write();
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic ingress_pair_t marker_pair(input logic [23:0] value);
    ingress_pair_t p;
    p = '0;
    p.abort = 1'b1;
    p.data[23:0] = value;
    return p;
  endfunction

  task automatic send_marker(input logic [23:0] value);
    wait_space(4);
    marker = 1'b1;
    marker_data = value;
    expected.push_back(marker_pair(value));
    @(negedge write_clk);
    idle_write();
  endtask

  task automatic traffic(input int frames);
    for (int f = 0; f < frames; f++) begin
      int words;
      int kind;
      words = 2 * (1 + int'($urandom_range(31, 0)));
      kind = int'($urandom_range(9, 0));
      case (kind)
        0: send_frame(words, 1'b0, 1'b1, 1'b0, 1, 1'b0, '0);
        1: send_frame(words, 1'b0, 1'b0, 1'b0, 2, 1'b1, 24'(f));
        2: send_marker({8'd1, 16'(f)});
        default: send_frame(words, 1'b1, kind == 3, kind == 4, (words + 31) / 32, 1'b0, '0);
      endcase
      if (int'($urandom_range(3, 0)) == 0) repeat (int'($urandom_range(20, 1))) @(negedge write_clk);
    end
  endtask

  task automatic wait_read_all(input string what);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < 20000) begin
      @(negedge read_clk);
      waited++;
    end
    repeat (20) @(negedge read_clk);
    check(expected.size() == 0, $sformatf("%s: %0d committed pairs never read", what, expected.size()));
    check(!pair_valid, $sformatf("%s: pair_valid with nothing committed", what));
  endtask

  // stall the reader with committed and uncommitted words inside, then flush by ACTION
  task automatic flush_in_traffic(input string action);
    ready_percent = 0;
    repeat (4) send_frame(40, 1'b1, 1'b1, 1'b0, 2, 1'b0, '0);
    @(negedge write_clk);
    for (int w = 0; w < 6; w++) begin
      write = 1'b1;
      write_data = {$urandom, $urandom};
      @(negedge write_clk);
    end
    idle_write();
    repeat (10) @(negedge read_clk);
    check(pair_valid, $sformatf("%s: nothing readable before the flush", action));
    @(negedge read_clk);
    if (action == "flush") flush = 1'b1;
    if (action == "core reset") read_rst = 1'b1;
    if (action == "rx reset") begin
      @(negedge write_clk);
      write_rst = 1'b1;
      repeat (3) @(negedge write_clk);
      write_rst = 1'b0;
    end else begin
      repeat (action == "flush" ? 1 : 3) @(negedge read_clk);
      flush = 1'b0;
      read_rst = 1'b0;
    end
    expected.delete();
    begin
      int waited, overlap;
      waited = 0;
      while (!flushing && waited < 20) begin
        @(negedge read_clk);
        waited++;
      end
      check(flushing, $sformatf("%s: flushing never rose", action));
      overlap = 0;
      while (flushing && waited < 400) begin
        if (pair_valid) overlap++;
        @(negedge read_clk);
        waited++;
      end
      check(overlap == 0, $sformatf("%s: pair_valid high in %0d cycles of flushing", action, overlap));
      check(!flushing, $sformatf("%s: still flushing after 400 cycles", action));
    end
    ready_percent = 70;
    repeat (30) @(negedge read_clk);
    check(!pair_valid && expected.size() == 0, $sformatf("%s: a stale pair after the flush", action));
    check(space == 11'd1024, $sformatf("%s: space %0d after the flush", action, space));
    send_frame(8, 1'b1, 1'b1, 1'b1, 1, 1'b0, '0);
    traffic(60);
    wait_read_all(action);
  endtask

  initial begin : main
    idle_write();
    flush = 1'b0;
    reading = 1'b0;
    ready_percent = 70;
    write_rst = 1'b1;
    read_rst = 1'b1;
    repeat (4) @(negedge read_clk);
    write_rst = 1'b0;
    read_rst = 1'b0;
    repeat (20) @(negedge read_clk);
    reading = 1'b1;

    begin_case("empty after reset, full space");
    check(!pair_valid && !flushing, "pair_valid or flushing after reset");
    @(negedge write_clk);
    check(space == 11'd1024, $sformatf("space %0d after reset", space));
    end_case();

    begin_case("committed frames arrive in order with their tags");
    for (int f = 0; f < 50; f++) send_frame(2 * (1 + f % 32), 1'b1, f % 5 == 0, f % 5 == 4, 1 + f % 2, 1'b0, '0);
    wait_read_all("committed frames");
    end_case();

    begin_case("rolled-back frames never reach the core");
    for (int f = 0; f < 40; f++) send_frame(2 * (1 + f % 32), f % 2 == 0, 1'b0, 1'b0, 1, 1'b0, '0);
    wait_read_all("rollback");
    end_case();

    begin_case("abort markers alone and with a rollback");
    for (int f = 0; f < 30; f++) begin
      send_frame(12, 1'b1, 1'b1, 1'b0, 1, 1'b0, '0);
      if (f % 2 == 0) send_marker({8'd1, 16'(1000 + f)});
      else send_frame(20, 1'b0, 1'b0, 1'b0, 1, 1'b1, {8'd1, 16'(2000 + f)});
    end
    send_marker(24'h07_ABCD);
    send_marker(24'h01_1234);
    wait_read_all("markers");
    end_case();

    begin_case("random traffic with a slow reader fills the FIFO");
    ready_percent = 10;
    least_space = 1024;
    traffic(300);
    check(least_space < 100, $sformatf("space never fell below %0d", least_space));
    ready_percent = 100;
    wait_read_all("slow reader");
    end_case();

    begin_case("a filled FIFO is read one pair a cycle");
    ready_percent = 0;
    for (int f = 0; f < 12; f++) send_frame(64, 1'b1, 1'b0, 1'b0, 2, 1'b0, '0);
    repeat (20) @(negedge read_clk);
    begin
      int queued, start;
      queued = expected.size();
      start = cycle;
      ready_percent = 100;
      wait_read_all("filled FIFO");
      // wait_read_all polls for 20 cycles after the last pair
      check(cycle - start - 20 <= queued + 2,
            $sformatf("%0d pairs took %0d cycles", queued, cycle - start - 20));
    end
    end_case();

    begin_case("random traffic, reader ready 70 percent");
    ready_percent = 70;
    traffic(400);
    wait_read_all("random traffic");
    end_case();

    begin_case("flush from the core side with data inside");
    flush_in_traffic("flush");
    end_case();

    begin_case("core reset alone in mid-traffic");
    flush_in_traffic("core reset");
    end_case();

    begin_case("rx reset alone in mid-traffic");
    flush_in_traffic("rx reset");
    end_case();

    begin_case("the read pointer crosses to the write side in safe Gray steps");
    check(read_steps > 5000, $sformatf("only %0d steps of the read pointer seen", read_steps));
    check(read_unsafe == 0, $sformatf("%0d of %0d steps unsafe, first %s", read_unsafe, read_steps, read_example));
    end_case();

    begin_case("pairs read");
    check(pairs_read > 5000, $sformatf("only %0d pairs read", pairs_read));
    end_case();

    finish_report();
  end

  initial begin
    wait (cycle >= 400_000);
    $display("MISS time-out after 400,000 cycles");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
