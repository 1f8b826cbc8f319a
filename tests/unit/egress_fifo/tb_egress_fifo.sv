// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
// lint does not follow reads of class members
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
module tb_egress_fifo;
  import c2r_pkg::*;

  `include "check.svh"

  logic         write_clk, read_clk;
  logic         write_rst, read_rst;
  logic         flush, flushing;
  logic [1:0]   write;
  egress_word_t write_word [2];
  logic         almost_full;
  logic         units_restart;
  logic [8:0]   units_written;
  logic         read_hold;
  logic [8:0]   start_sent;
  logic         frame_valid, frame_notice, frame_first, frame_last;
  logic [6:0]   frame_length;
  logic [15:0]  frame_sequence;
  logic [8:0]   frame_sent;
  logic         frame_take;
  logic [1:0]   words_ready;
  logic         word_read;
  logic [63:0]  word_data;

  // core_clk and tx_sclk at unrelated phases
  initial begin
    write_clk = 1'b0;
    forever #5333 write_clk = !write_clk;
  end

  initial begin
    read_clk = 1'b0;
    #1717;
    forever #3333 read_clk = !read_clk;
  end

  egress_fifo dut (
    .write_clk, .write_rst, .flush, .flushing, .write, .write_word, .almost_full,
    .units_restart, .units_written,
    .read_clk, .read_rst, .read_hold, .start_sent,
    .frame_valid, .frame_notice, .frame_first, .frame_last, .frame_length, .frame_sequence, .frame_sent,
    .frame_take, .words_ready, .word_read, .word_data
  );

  int write_cycle, read_cycle;
  always @(posedge write_clk) write_cycle = write_cycle + 1;
  always @(posedge read_clk) read_cycle = read_cycle + 1;

  // frames as the link format cuts them from the written words
  class frame;
    bit          notice;
    bit          first;
    bit          last;
    int          sequence_number;
    int          sent;
    logic [63:0] words [$];
  endclass

  frame         frames [$];
  frame         open_frame;
  int           units;
  egress_word_t stream [$];
  int           words_accepted;

  function automatic void cut(input egress_word_t entry);
    int limit;
    if (open_frame == null) begin
      open_frame = new();
      open_frame.notice = entry.notice;
      open_frame.first = !entry.notice && entry.first;
      open_frame.sequence_number = int'(entry.sequence_number);
      open_frame.sent = units;
    end
    open_frame.words.push_back(entry.data);
    open_frame.last = !entry.notice && entry.last;
    limit = open_frame.notice ? 8 : open_frame.first ? 2 : 64;
    if (entry.last || open_frame.words.size() == limit) begin
      if (!open_frame.notice) units = (units + (open_frame.words.size() + 31) / 32) % 512;
      frames.push_back(open_frame);
      open_frame = null;
    end
  endfunction

  // stream of one batch's block words and its notice, as the builder writes them
  int sequence_next;

  task automatic add_batch(input int words, input int notice_words);
    for (int n = 0; n < words; n++)
      stream.push_back('{notice: 1'b0, first: n == 0, last: n == words - 1,
                         sequence_number: 16'(sequence_next), data: {16'(sequence_next), 16'(n), $urandom}});
    for (int n = 0; n < notice_words; n++)
      stream.push_back('{notice: 1'b1, first: n == 0, last: n == notice_words - 1,
                         sequence_number: 16'(sequence_next), data: {16'(sequence_next), 16'hA000 + 16'(n), $urandom}});
    sequence_next++;
  endtask

  task automatic add_random_batches(input int count, input int largest);
    for (int b = 0; b < count; b++) begin
      int kind;
      kind = int'($urandom_range(9, 0));
      if (kind < 2) add_batch(0, 1);
      else add_batch(int'($urandom_range(32'(largest), 1)), 5);
    end
  endtask

  // write side, up to two words a cycle
  int  write_rate;
  bit  write_single;
  bit  flush_pending;
  bit  flushing_before;
  int  units_history [3];
  int  in_reset_writable;

  always @(negedge write_clk) begin
    #2;
    write = 2'b00;
    write_word[0] = '0;
    write_word[1] = '0;

    if (write_rst && !almost_full) in_reset_writable++;

    // a flush forgets every word not yet read
    if (flushing && !flushing_before) begin
      flush_pending = 1'b1;
      frames.delete();
      open_frame = null;
      stream.delete();
    end
    if (flushing && units_restart) units = 0;
    flushing_before = flushing;

    check(units_written == 9'(units_history[0]) || units_written == 9'(units_history[1]) || units_written == 9'(units_history[2]),
          $sformatf("units_written %0d, model %0d %0d %0d", units_written, units_history[0], units_history[1], units_history[2]));

    if (!write_rst && !flushing && !almost_full && stream.size() != 0 && int'($urandom_range(99, 0)) < write_rate) begin
      int count;
      count = write_single ? 1 : int'($urandom_range(2, 1));
      for (int k = 0; k < count && stream.size() != 0; k++) begin
        write[k] = 1'b1;
        write_word[k] = stream.pop_front();
        cut(write_word[k]);
        words_accepted++;
      end
    end
    units_history[2] = units_history[1];
    units_history[1] = units_history[0];
    units_history[0] = units;
  end

  // The reader waits for the first three words of a frame (or all of a shorter
  // one) and a header cycle, then reads a word every cycle as link_tx does.
  int   take_rate;
  frame reading;
  int   read_index, need, waited;
  bit   started, header_cycle, hold_seen;
  int   frames_read, words_read;
  int   read_rst_without_hold;

  always @(negedge read_clk) begin
    #1;
    frame_take = 1'b0;
    word_read = 1'b0;

    if (read_rst && !read_hold) read_rst_without_hold++;
    if (read_hold || flush_pending) begin
      reading = null;
      if (read_hold) hold_seen = 1'b1;
      else if (hold_seen) begin
        check(start_sent == 9'(units), $sformatf("start_sent %0d after the flush, want %0d", start_sent, units));
        flush_pending = 1'b0;
        hold_seen = 1'b0;
      end
    end else if (reading == null) begin
      if (frame_valid && int'($urandom_range(99, 0)) < take_rate) begin
        frame_take = 1'b1;
        if (frames.size() == 0) check(1'b0, $sformatf("frame of sequence %0d length %0d that was never written", frame_sequence, frame_length));
        else begin
          frame want;
          want = frames.pop_front();
          check(frame_notice == want.notice && frame_first == want.first && frame_last == want.last &&
                int'(frame_length) == want.words.size() && int'(frame_sequence) == want.sequence_number &&
                int'(frame_sent) == want.sent,
                $sformatf("descriptor notice %0b first %0b last %0b length %0d sequence %0d sent %0d, want %0b %0b %0b %0d %0d %0d",
                          frame_notice, frame_first, frame_last, frame_length, frame_sequence, frame_sent,
                          want.notice, want.first, want.last, want.words.size(), want.sequence_number, want.sent));
          reading = want;
          read_index = 0;
          need = want.words.size() < 3 ? want.words.size() : 3;
          waited = 0;
          started = 1'b0;
          header_cycle = 1'b0;
        end
      end
    end else if (!started) begin
      if (header_cycle) started = 1'b1;
      else if (int'(words_ready) >= need) header_cycle = 1'b1;
      else begin
        waited++;
        if (waited == 16) check(1'b0, $sformatf("frame of sequence %0d described 16 cycles before %0d of its words", reading.sequence_number, need));
      end
    end

    if (reading != null && started) begin
      word_read = 1'b1;
      check(words_ready != 2'd0, $sformatf("word %0d of a frame of %0d read from an empty queue", read_index, reading.words.size()));
      check(word_data == reading.words[read_index],
            $sformatf("sequence %0d word %0d: %h, want %h", reading.sequence_number, read_index, word_data, reading.words[read_index]));
      read_index++;
      words_read++;
      if (read_index == reading.words.size()) begin
        reading = null;
        frames_read++;
      end
    end
  end

  // almost_full against the words written two cycles before, less the four
  // that the read side fetches ahead, while the reader is stopped
  bit watch_fill;
  int fill_base, fill_rises;
  int fill_history [2];
  bit almost_full_before;

  always @(negedge write_clk) begin
    #3;
    if (watch_fill) begin
      bit want;
      want = fill_history[1] - fill_base - 4 > 1020;
      check(almost_full == want, $sformatf("almost_full %0b with %0d words written two cycles before, want %0b",
                                           almost_full, fill_history[1] - fill_base, want));
      if (almost_full && !almost_full_before) fill_rises++;
      check(words_accepted - fill_base <= 1028, $sformatf("%0d words written with the reader stopped", words_accepted - fill_base));
    end
    almost_full_before = almost_full;
    fill_history[1] = fill_history[0];
    fill_history[0] = words_accepted;
  end

  task automatic write_cycles(input int count);
    repeat (count) @(negedge write_clk);
  endtask

  task automatic drain(input string what, input int limit);
    int waited_cycles;
    waited_cycles = 0;
    while ((stream.size() != 0 || frames.size() != 0 || open_frame != null || reading != null) && waited_cycles < limit) begin
      write_cycles(1);
      waited_cycles++;
    end
    write_cycles(20);
    check(stream.size() == 0 && frames.size() == 0 && open_frame == null && reading == null,
          $sformatf("%s: %0d words to write, %0d frames unread after %0d cycles", what, stream.size(), frames.size(), limit));
    check(!frame_valid, $sformatf("%s: a frame left over", what));
    check(units_written == 9'(units), $sformatf("%s: units_written %0d, want %0d", what, units_written, units));
  endtask

  task automatic wait_flush_done(input string what);
    int waited_cycles;
    waited_cycles = 0;
    while ((flushing || flush_pending) && waited_cycles < 200) begin
      write_cycles(1);
      waited_cycles++;
    end
    check(!flushing && !flush_pending, $sformatf("%s: flush not finished after 200 cycles", what));
  endtask

  initial begin : main
    int start_count;
    int lengths [];
    lengths = '{1, 2, 3, 7, 8, 9, 63, 64, 65, 71, 72, 73, 135, 136, 137, 200};

    write_rst = 1'b1;
    read_rst = 1'b1;
    flush = 1'b0;
    units_restart = 1'b1;
    write_rate = 100;
    take_rate = 100;
    sequence_next = 0;
    write_cycles(20);
    write_rst = 1'b0;
    read_rst = 1'b0;
    wait_flush_done("power-up");
    units_restart = 1'b0;

    begin_case("frames cut at the last word, at 64 words and at 2 for a batch's first frame");
    foreach (lengths[i]) add_batch(lengths[i], 5);
    add_batch(0, 1);
    add_batch(0, 1);
    add_batch(17, 1);
    drain("lengths", 20000);
    end_case();

    begin_case("a notice frame closes at its eighth word");
    add_batch(10, 11);
    add_batch(0, 8);
    add_batch(0, 16);
    add_batch(3, 9);
    drain("long notices", 5000);
    end_case();

    begin_case("random batches, two words a cycle against a slower reader, counts past 512 units");
    write_rate = 100;
    take_rate = 60;
    start_count = frames_read;
    add_random_batches(150, 400);
    drain("random", 200000);
    check(frames_read - start_count > 600, $sformatf("%0d frames read", frames_read - start_count));
    end_case();

    begin_case("a stopped reader: at least 1,020 words held, nothing lost");
    take_rate = 0;
    write_rate = 100;
    start_count = words_accepted;
    add_batch(1100, 5);
    write_cycles(1500);
    check(words_accepted - start_count >= 1020 && words_accepted - start_count <= 1030,
          $sformatf("%0d words taken with the reader stopped", words_accepted - start_count));
    check(almost_full, "almost_full low with the FIFO full");
    take_rate = 100;
    drain("stopped reader", 10000);
    end_case();

    begin_case("almost_full rises two cycles after more than 1,020 words are held, past the four fetched ahead");
    for (int run = 0; run < 3; run++) begin
      take_rate = 0;
      write_single = run == 0;
      write_rate = run == 2 ? 70 : 100;
      write_cycles(5);
      fill_base = words_accepted;
      fill_rises = 0;
      watch_fill = 1'b1;
      add_batch(1200, 5);
      write_cycles(1500);
      watch_fill = 1'b0;
      check(fill_rises == 1, $sformatf("almost_full rose %0d times while filling", fill_rises));
      write_single = 1'b0;
      take_rate = 100;
      drain("almost_full timing", 10000);
    end
    end_case();

    begin_case("a stopped reader: at least 28 frames held");
    take_rate = 0;
    start_count = words_accepted;
    for (int n = 0; n < 40; n++) add_batch(0, 1);
    write_cycles(200);
    check(words_accepted - start_count >= 28 && words_accepted - start_count <= 33,
          $sformatf("%0d one-word frames taken with the reader stopped", words_accepted - start_count));
    take_rate = 100;
    drain("stopped reader, frames", 5000);
    end_case();

    begin_case("units_restart outside a flush changes nothing");
    add_random_batches(4, 100);
    write_cycles(30);
    units_restart = 1'b1;
    write_cycles(10);
    units_restart = 1'b0;
    drain("units_restart", 10000);
    check(units != 0, "unit count is zero, the case shows nothing");
    end_case();

    begin_case("a core-side flush in mid-traffic keeps the unit count");
    take_rate = 70;
    add_random_batches(20, 300);
    write_cycles(700);
    flush = 1'b1;
    write_cycles(3);
    flush = 1'b0;
    wait_flush_done("core-side flush");
    check(units_written == 9'(units), $sformatf("units_written %0d after the flush, want %0d", units_written, units));
    add_random_batches(10, 200);
    drain("after the core-side flush", 40000);
    end_case();

    begin_case("a read-side reset in mid-frame flushes both sides, start_sent gives the count");
    take_rate = 100;
    add_random_batches(20, 300);
    write_cycles(500);
    while (reading == null || read_index < 5) @(negedge read_clk);
    read_rst = 1'b1;
    repeat (20) @(negedge read_clk);
    read_rst = 1'b0;
    wait_flush_done("read-side reset");
    check(read_rst_without_hold == 0, $sformatf("read_hold low in %0d cycles of read_rst", read_rst_without_hold));
    add_random_batches(10, 200);
    drain("after the read-side reset", 40000);
    end_case();

    begin_case("a write-side reset with units_restart starts the count from zero");
    add_random_batches(20, 300);
    write_cycles(500);
    write_rst = 1'b1;
    units_restart = 1'b1;
    write_cycles(10);
    write_rst = 1'b0;
    wait_flush_done("write-side reset");
    units_restart = 1'b0;
    check(units_written == 9'd0, $sformatf("units_written %0d after the reset, want 0", units_written));
    add_random_batches(10, 200);
    drain("after the write-side reset", 40000);
    end_case();

    begin_case("a write in the first cycle that almost_full is low after a reset is delivered");
    write_rate = 100;
    write_rst = 1'b1;
    write_cycles(6);
    add_random_batches(6, 150);
    start_count = words_accepted;
    write_rst = 1'b0;
    while (flushing || almost_full) write_cycles(1);
    write_cycles(1);
    check(words_accepted - start_count >= 1, "nothing written in the first cycle after the reset's flush");
    drain("first cycle after the reset", 20000);
    end_case();

    begin_case("a flush with both sides in reset together, then traffic");
    add_random_batches(10, 300);
    write_cycles(300);
    write_rst = 1'b1;
    read_rst = 1'b1;
    units_restart = 1'b1;
    write_cycles(5);
    write_rst = 1'b0;
    read_rst = 1'b0;
    wait_flush_done("both resets");
    units_restart = 1'b0;
    add_random_batches(10, 200);
    drain("after both resets", 40000);
    end_case();

    begin_case("nothing accepted while the write side is in reset");
    in_reset_writable = 0;
    add_random_batches(10, 300);
    write_cycles(200);
    write_rst = 1'b1;
    write_cycles(6);
    write_rst = 1'b0;
    wait_flush_done("reset check");
    check(in_reset_writable == 0, $sformatf("almost_full low in %0d cycles of write_rst", in_reset_writable));
    add_random_batches(4, 200);
    drain("after the reset check", 20000);
    end_case();

    begin_case("words and frames seen");
    check(words_read > 30000 && frames_read > 1000, $sformatf("%0d words, %0d frames", words_read, frames_read));
    end_case();

    finish_report();
  end

  initial begin
    wait (write_cycle >= 1_000_000);
    $display("MISS time-out after 1,000,000 cycles");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
