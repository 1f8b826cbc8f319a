// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
// lint does not follow reads of class members
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
module tb_link_tx;
  import c2r_pkg::*;

  `include "check.svh"

  logic        clk;
  logic        rst;
  logic [3:0]  epoch;
  logic [8:0]  grant;
  logic        rx_trained, far_trained;
  logic        fifo_hold;
  logic [8:0]  start_sent;
  logic        frame_valid, frame_notice, frame_first, frame_last;
  logic [6:0]  frame_length;
  logic [15:0] frame_sequence;
  logic [8:0]  frame_sent;
  logic        frame_take;
  logic [1:0]  words_ready;
  logic        word_read;
  logic [63:0] word_data;
  logic [63:0] tx_word;
  logic [15:0] notice_start;
  logic        notice_busy;
  logic        notice_sent;
  logic [15:0] notice_sequence;
  logic [15:0] notice_next;
  logic        sent_data_frame;

  initial begin
    clk = 1'b0;
    forever #3333 clk = !clk;
  end

  link_tx dut (
    .clk, .rst, .epoch, .grant, .rx_trained, .far_trained,
    .fifo_hold, .start_sent, .frame_valid, .frame_notice, .frame_first, .frame_last,
    .frame_length, .frame_sequence, .frame_sent, .frame_take, .words_ready, .word_read, .word_data,
    .tx_word, .notice_start, .notice_busy, .notice_sent, .notice_sequence, .notice_next, .sent_data_frame
  );

  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  // reference codes, bit-serial from the specification
  function automatic logic [7:0] reference_crc8(input logic [63:0] word);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 63; i >= 8; i--) begin
      logic feedback;
      feedback = crc[7] ^ word[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc ^= 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [31:0] reference_crc32(input logic [63:0] words [$]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[n])
      for (int i = 0; i < 64; i++) begin
        logic feedback;
        feedback = crc[0] ^ words[n][i];
        crc = crc >> 1;
        if (feedback) crc ^= 32'hEDB8_8320;
      end
    return ~crc;
  endfunction

  function automatic int units_of(input int length);
    return (length + 31) / 32;
  endfunction

  // read side of the egress FIFO, words fetched into a queue of four
  class frame;
    bit          notice;
    bit          first;
    bit          last;
    int          sequence_number;
    int          sent;
    int          id;
    int          generation;
    logic [63:0] words [$];
  endclass

  typedef struct {
    logic [63:0] data;
    int          id;
    int          due;
  } fifo_word_t;

  frame       offered [$];
  frame       taken [$];
  fifo_word_t stored [$];
  fifo_word_t fetching [$];
  fifo_word_t queued [$];
  int         fifo_units;
  int         next_id;
  int         generation;
  int         taken_ids [int];

  task automatic add_frame(input bit notice, input bit first, input bit last, input int length, input int number);
    frame f;
    f = new();
    f.notice = notice;
    f.first = first;
    f.last = last;
    f.sequence_number = number;
    f.sent = fifo_units;
    f.id = next_id++;
    f.generation = generation;
    for (int n = 0; n < length; n++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      if (notice && n == 0) data[63:48] = 16'(number);
      f.words.push_back(data);
      stored.push_back('{data: data, id: f.id, due: 0});
    end
    if (!notice) fifo_units = (fifo_units + units_of(length)) % 512;
    offered.push_back(f);
  endtask

  // one batch cut as the FIFO cuts it, with its end notice
  task automatic add_batch(input int words, input int number);
    int left, length;
    bit first;
    left = words;
    first = 1'b1;
    while (left > 0) begin
      length = first ? (left < 8 ? left : 8) : (left < 64 ? left : 64);
      add_frame(1'b0, first, length == left, length, number);
      left -= length;
      first = 1'b0;
    end
    add_frame(1'b1, 1'b0, 1'b0, 5, number);
  endtask

  // notice confirmation crossing
  int  busy_left;
  int  busy_low_since;
  int  confirmations [$];
  int  confirmations_lost;

  int  reads_empty, reads_untaken, take_without_frame;

  always @(negedge clk) begin
    #1;
    if (fifo_hold) begin
      offered.delete();
      stored.delete();
      fetching.delete();
      queued.delete();
      fifo_units = int'(start_sent);
    end
    frame_valid = offered.size() != 0 && !fifo_hold;
    if (frame_valid) begin
      frame_notice = offered[0].notice;
      frame_first = offered[0].first;
      frame_last = offered[0].last;
      frame_length = 7'(offered[0].words.size());
      frame_sequence = 16'(offered[0].sequence_number);
      frame_sent = 9'(offered[0].sent);
    end else begin
      frame_notice = 1'b0;
      frame_first = 1'b0;
      frame_last = 1'b0;
      frame_length = '0;
      frame_sequence = '0;
      frame_sent = '0;
    end
    words_ready = queued.size() > 3 ? 2'd3 : 2'(queued.size());
    word_data = queued.size() != 0 ? queued[0].data : 64'd0;
    notice_busy = busy_left > 0;
    #1;

    if (rst) begin
      busy_left = 0;
    end else begin
      if (frame_take) begin
        if (!frame_valid) take_without_frame++;
        else begin
          frame f;
          f = offered.pop_front();
          taken.push_back(f);
          taken_ids[f.id] = 1;
        end
      end
      if (word_read && !fifo_hold) begin
        if (queued.size() == 0) reads_empty++;
        else begin
          fifo_word_t w;
          w = queued.pop_front();
          if (!taken_ids.exists(w.id)) reads_untaken++;
        end
      end
      while (fetching.size() != 0 && fetching[0].due <= cycle) queued.push_back(fetching.pop_front());
      if (stored.size() != 0 && queued.size() + fetching.size() < 4) begin
        fifo_word_t w;
        w = stored.pop_front();
        w.due = cycle + 2;
        fetching.push_back(w);
      end

      if (notice_sent) begin
        if (busy_left > 0) confirmations_lost++;
        confirmations.push_back(int'(notice_sequence));
        busy_left = int'($urandom_range(25, 6));
      end else if (busy_left > 0) begin
        busy_left--;
        if (busy_left == 0) busy_low_since = cycle;
      end
    end
  end

  // values from core_clk as they were in the last cycles
  logic [3:0] epoch_seen [16];
  logic [8:0] grant_seen [16];
  logic       trained_seen [16];

  always @(negedge clk) begin
    #2;
    for (int k = 15; k > 0; k--) begin
      epoch_seen[k] = epoch_seen[k-1];
      grant_seen[k] = grant_seen[k-1];
      trained_seen[k] = trained_seen[k-1];
    end
    epoch_seen[0] = epoch;
    grant_seen[0] = grant;
    trained_seen[0] = rx_trained;
  end

  function automatic bit recent(input frame_header_t header);
    bit epoch_ok, grant_ok, trained_ok;
    epoch_ok = 1'b0;
    grant_ok = 1'b0;
    trained_ok = 1'b0;
    for (int k = 0; k < 12; k++) begin
      if (header.epoch == epoch_seen[k]) epoch_ok = 1'b1;
      if (header.grant == grant_seen[k]) grant_ok = 1'b1;
      if (header.trained == trained_seen[k]) trained_ok = 1'b1;
    end
    return epoch_ok && grant_ok && trained_ok;
  endfunction

  // the line, parsed with the frame format of the specification
  typedef enum {LINE_OUTSIDE, LINE_BURST, LINE_PAYLOAD, LINE_CHECK} line_state_e;

  line_state_e   line_state;
  frame_header_t line_header;
  logic [63:0]   line_words [$];
  int            burst_index;
  int            last_header_cycle;
  int            idle_gap_limit;
  string         items;
  int            bursts, idles, data_frames, notice_frames, bad_checks, exposed_bad;
  int            header_gaps [$];
  int            back_to_back_misses;
  int            check_cycle;
  int            sent_model, notice_model;
  int            hold_cycle;
  int            last_burst_cycle, first_data_cycle, first_burst_cycle;
  int            notice_headers [$];
  bit            in_reset_window;
  int            notice_busy_at_header;
  int            hold_start;
  bit            hold_active;
  int            reset_end_cycle;
  frame_header_t header_log [$];
  int            header_log_cycle [$];

  function automatic void note(input string item);
    if (items.len() < 400) items = {items, item};
  endfunction

  always @(negedge clk) begin
    #2;
    if (rst) begin
      line_state = LINE_OUTSIDE;
      last_header_cycle = cycle;
      in_reset_window = 1'b1;
    end else begin
      if (fifo_hold) begin
        sent_model = int'(start_sent);
        notice_model = int'(notice_start);
        hold_cycle = cycle;
        if (!hold_active) hold_start = cycle;
      end
      hold_active = fifo_hold;
      case (line_state)
        LINE_OUTSIDE:
          if (tx_word == 64'd0) ;
          else if (tx_word == TRAIN_WORD) begin
            line_state = LINE_BURST;
            burst_index = 1;
            if (first_burst_cycle < 0) first_burst_cycle = cycle;
            last_burst_cycle = cycle;
            bursts++;
            note("B");
          end else if (tx_word[63:60] == FRAME_MAGIC) begin
            line_header = tx_word;
            header_log.push_back(tx_word);
            header_log_cycle.push_back(cycle);
            check(reference_crc8(tx_word) == tx_word[7:0], $sformatf("header %h: check %h, want %h", tx_word, tx_word[7:0], reference_crc8(tx_word)));
            check(line_header.kind != 2'd3 && line_header.image_format == 2'd1,
                  $sformatf("header %h: type %0d image format %0d", tx_word, line_header.kind, line_header.image_format));
            check(recent(line_header), $sformatf("header %h: epoch %0d grant %0d trained %0b not among the last values",
                                                 tx_word, line_header.epoch, line_header.grant, line_header.trained));
            check(cycle - last_header_cycle <= 150 || in_reset_window,
                  $sformatf("%0d cycles between headers, over 1 us", cycle - last_header_cycle));
            header_gaps.push_back(cycle - last_header_cycle);
            notice_busy_at_header = busy_left;
            if (cycle - check_cycle != 1 && line_header.kind == FRAME_DATA) back_to_back_misses++;
            last_header_cycle = cycle;
            in_reset_window = 1'b0;
            line_words.delete();
            line_words.push_back(tx_word);
            line_state = line_header.length == 0 ? LINE_CHECK : LINE_PAYLOAD;
          end else check(1'b0, $sformatf("word %h outside a frame", tx_word));
        LINE_BURST: begin
          check(tx_word == (burst_index == 63 ? TRAIN_MARK : TRAIN_WORD), $sformatf("burst word %0d: %h", burst_index, tx_word));
          burst_index++;
          if (burst_index == 64) line_state = LINE_OUTSIDE;
        end
        LINE_PAYLOAD: begin
          line_words.push_back(tx_word);
          if (line_words.size() == int'(line_header.length) + 1) line_state = LINE_CHECK;
        end
        LINE_CHECK: begin
          logic [31:0] crc;
          bit          good, exposed;
          crc = reference_crc32(line_words);
          good = tx_word == {~crc, crc};
          exposed = hold_start <= cycle && hold_cycle >= cycle - int'(line_header.length) - 5;
          check_cycle = cycle;
          line_state = LINE_OUTSIDE;
          if (exposed) begin
            if (line_header.kind != FRAME_IDLE) begin
              check(!good, $sformatf("frame of sequence %0d cut by a flush ends with a good check word", line_header.sequence_number));
              exposed_bad++;
            end
          end else check(good, $sformatf("frame %h: check word %h, want %h", line_words[0], tx_word, {~crc, crc}));
          if (!good) bad_checks++;
          case (line_header.kind)
            FRAME_IDLE: begin
              idles++;
              note("I");
              check(line_header.length == 0 && !line_header.first && !line_header.last,
                    $sformatf("idle header %h with length or flags", line_words[0]));
              check(int'(line_header.sent) == sent_model, $sformatf("idle sent %0d, want %0d", line_header.sent, sent_model));
              check(int'(line_header.sequence_number) == notice_model,
                    $sformatf("idle sequence %0d, want %0d", line_header.sequence_number, notice_model));
            end
            FRAME_DATA, FRAME_NOTICE: begin
              frame want;
              bit    notice;
              notice = line_header.kind == FRAME_NOTICE;
              if (notice) begin
                notice_frames++;
                notice_headers.push_back(cycle - int'(line_header.length) - 1);
                note("N");
                check(notice_busy_at_header == 0, "notice frame started while the confirmation crossing was busy");
              end else begin
                data_frames++;
                if (first_data_cycle < 0) first_data_cycle = cycle;
                note("D");
              end
              while (taken.size() != 0 && taken[0].generation < generation && taken[0].id >= 0 &&
                     !(taken[0].notice == notice && taken[0].sequence_number == int'(line_header.sequence_number)))
                void'(taken.pop_front());
              if (taken.size() == 0) check(1'b0, $sformatf("frame %h that was never taken", line_words[0]));
              else begin
                want = taken.pop_front();
                check(want.notice == notice && line_header.first == (!notice && want.first) &&
                      line_header.last == (!notice && want.last) && int'(line_header.length) == want.words.size() &&
                      int'(line_header.sequence_number) == want.sequence_number,
                      $sformatf("header %h: type %0d first %0b last %0b length %0d sequence %0d, want notice %0b %0b %0b %0d %0d",
                                line_words[0], line_header.kind, line_header.first, line_header.last, line_header.length,
                                line_header.sequence_number, want.notice, want.first, want.last, want.words.size(),
                                want.sequence_number));
                if (!exposed)
                  for (int n = 0; n < want.words.size() && n + 1 < line_words.size(); n++)
                    check(line_words[n + 1] == want.words[n],
                          $sformatf("sequence %0d payload word %0d: %h, want %h", want.sequence_number, n, line_words[n + 1], want.words[n]));
                if (notice) begin
                  check(int'(line_header.sent) == sent_model,
                        $sformatf("notice sent %0d, want %0d", line_header.sent, sent_model));
                  if (good) notice_model = (want.sequence_number + 1) % 65536;
                end else begin
                  check(int'(line_header.sent) == want.sent, $sformatf("data frame sent %0d, want %0d", line_header.sent, want.sent));
                  if (!exposed) sent_model = (want.sent + units_of(want.words.size())) % 512;
                end
              end
            end
            default: ;
          endcase
        end
        default: line_state = LINE_OUTSIDE;
      endcase
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic clear_counts();
    bursts = 0;
    idles = 0;
    data_frames = 0;
    notice_frames = 0;
    bad_checks = 0;
    exposed_bad = 0;
    items = "";
    header_gaps.delete();
    back_to_back_misses = 0;
    reads_empty = 0;
    reads_untaken = 0;
    take_without_frame = 0;
    confirmations_lost = 0;
    first_data_cycle = -1;
    first_burst_cycle = -1;
    notice_headers.delete();
  endtask

  function automatic bit fifo_empty();
    return offered.size() == 0 && stored.size() == 0 && fetching.size() == 0 && queued.size() == 0;
  endfunction

  task automatic drain(input string what, input int limit);
    int waited;
    waited = 0;
    while ((!fifo_empty() || taken.size() != 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    cycles(80);
    check(fifo_empty() && taken.size() == 0, $sformatf("%s: %0d frames offered and %0d taken not sent after %0d cycles",
                                                      what, offered.size(), taken.size(), limit));
    check(reads_empty == 0, $sformatf("%s: %0d words read from an empty queue", what, reads_empty));
    check(reads_untaken == 0, $sformatf("%s: %0d words read of frames not taken", what, reads_untaken));
    check(take_without_frame == 0, $sformatf("%s: %0d takes without a frame", what, take_without_frame));
    check(confirmations_lost == 0, $sformatf("%s: %0d confirmations while the crossing was busy", what, confirmations_lost));
  endtask

  // reset, with the FIFO's read side held a little longer as at the top level
  task automatic reset_link(input int sent_value, input int notice_value, input bit host_trained);
    rst = 1'b1;
    fifo_hold = 1'b1;
    start_sent = 9'(sent_value);
    notice_start = 16'(notice_value);
    far_trained = host_trained;
    generation++;
    taken.delete();
    taken_ids.delete();
    confirmations.delete();
    cycles(16);
    rst = 1'b0;
    reset_end_cycle = cycle;
    cycles(6);
    fifo_hold = 1'b0;
  endtask

  initial begin : main
    int sequence_number;
    int total;

    epoch = 4'd3;
    grant = 9'd100;
    rx_trained = 1'b1;
    fifo_units = 0;
    sequence_number = 40;
    clear_counts();
    reset_link(17, 40, 1'b0);
    fifo_units = 17;

    begin_case("untrained host: training bursts and idle frames in turn, no data frame");
    clear_counts();
    add_batch(20, sequence_number);
    cycles(2000);
    check(bursts >= 25, $sformatf("%0d bursts in 2,000 cycles", bursts));
    check(data_frames == 0 && notice_frames == 0, $sformatf("%0d data and %0d notice frames while untrained", data_frames, notice_frames));
    for (int k = 1; k < items.len(); k++)
      check(items[k] != items[k-1], $sformatf("line items %s do not alternate", items));
    end_case();

    begin_case("host trained: bursts stop, the waiting batch goes out");
    clear_counts();
    far_trained = 1'b1;
    drain("first batch", 3000);
    check(bursts <= 2, $sformatf("%0d bursts after the host trained", bursts));
    check(data_frames == 2 && notice_frames == 1, $sformatf("%0d data and %0d notice frames, want 2 and 1", data_frames, notice_frames));
    check(confirmations.size() == 1 && confirmations[0] == sequence_number,
          $sformatf("confirmations %p, want %0d", confirmations, sequence_number));
    sequence_number++;
    end_case();

    begin_case("idle frames at most 1 us apart, and idle headers carry sent and the notice number");
    clear_counts();
    cycles(1500);
    check(idles >= 9, $sformatf("%0d idle frames in 1,500 cycles", idles));
    for (int k = 1; k < header_gaps.size(); k++)
      check(header_gaps[k] >= 140 && header_gaps[k] <= 150, $sformatf("idle frames %0d cycles apart", header_gaps[k]));
    end_case();

    begin_case("a new grant, epoch or trained value goes out in an idle frame at once");
    for (int k = 0; k < 3; k++) begin
      cycles(60);
      clear_counts();
      if (k == 0) grant = 9'd300;
      if (k == 1) epoch = 4'd4;
      if (k == 2) rx_trained = 1'b0;
      cycles(8);
      check(idles == 1, $sformatf("change %0d: %0d idle frames within 8 cycles", k, idles));
    end
    rx_trained = 1'b1;
    cycles(10);
    end_case();

    begin_case("batches back to back, header after check word, CRC and descriptors");
    clear_counts();
    confirmations.delete();
    for (int b = 0; b < 6; b++) add_batch(1 + int'($urandom_range(400, 0)), sequence_number++);
    drain("batches", 20000);
    check(data_frames > 12, $sformatf("%0d data frames", data_frames));
    check(notice_frames == 6 && confirmations.size() == 6, $sformatf("%0d notice frames, %0d confirmations", notice_frames, confirmations.size()));
    end_case();

    begin_case("data frames follow each other with no gap");
    clear_counts();
    for (int n = 0; n < 30; n++) add_frame(1'b0, n == 0, n == 29, n == 0 ? 8 : 64, sequence_number);
    sequence_number++;
    drain("data frames", 5000);
    check(data_frames == 30, $sformatf("%0d data frames", data_frames));
    check(back_to_back_misses <= 1, $sformatf("%0d data headers not right after a check word", back_to_back_misses));
    end_case();

    for (int k = 0; k < 2; k++) begin : change_in_frame
      int waited, change_cycle, after;
      begin_case(k == 0 ? "a new grant during a data frame goes out in the header of the next frame"
                        : "a new epoch during a data frame goes out in the header of the next frame");
      clear_counts();
      header_log.delete();
      header_log_cycle.delete();
      for (int n = 0; n < 3; n++) add_frame(1'b0, n == 0, n == 2, 64, sequence_number);
      sequence_number++;
      waited = 0;
      while (!(line_state == LINE_PAYLOAD && line_header.kind == FRAME_DATA && line_words.size() >= 10) && waited < 2000) begin
        cycles(1);
        waited++;
      end
      check(waited < 2000, "no data frame on the line");
      change_cycle = cycle;
      if (k == 0) grant = grant + 9'd17;
      else epoch = epoch + 4'd1;
      drain("change in a data frame", 3000);
      after = -1;
      foreach (header_log[i])
        if (after < 0 && header_log_cycle[i] > change_cycle) after = i;
      check(after >= 0, "no header after the change");
      if (after >= 0) begin
        check(header_log[after].kind == FRAME_DATA, $sformatf("first header after the change is of type %0d, not the next data frame", header_log[after].kind));
        check(header_log[after].grant == grant && header_log[after].epoch == epoch,
              $sformatf("first header after the change: grant %0d epoch %0d, want %0d %0d",
                        header_log[after].grant, header_log[after].epoch, grant, epoch));
        check(header_log_cycle[after] - change_cycle <= 64, $sformatf("header %0d cycles after the change", header_log_cycle[after] - change_cycle));
      end
      end_case();
    end

    begin_case("a notice waits until the confirmation of the one before has crossed");
    clear_counts();
    confirmations.delete();
    for (int n = 0; n < 12; n++) add_frame(1'b1, 1'b0, 1'b0, n % 2 == 0 ? 1 : 5, sequence_number++);
    drain("notices", 3000);
    check(notice_frames == 12 && confirmations.size() == 12, $sformatf("%0d notice frames, %0d confirmations", notice_frames, confirmations.size()));
    for (int k = 0; k < confirmations.size(); k++)
      check(confirmations[k] == sequence_number - 12 + k, $sformatf("confirmation %0d is %0d", k, confirmations[k]));
    confirmations.delete();
    end_case();

    begin_case("mixed batches and lone notices under random words of the queue");
    clear_counts();
    for (int b = 0; b < 30; b++) begin
      if (b % 5 == 4) add_frame(1'b1, 1'b0, 1'b0, 1, sequence_number++);
      else add_batch(1 + int'($urandom_range(200, 0)), sequence_number++);
      if (b % 3 == 0) cycles(int'($urandom_range(300, 0)));
    end
    drain("mixed", 40000);
    check(notice_frames == 30 && confirmations.size() == 30, $sformatf("%0d notice frames, %0d confirmations", notice_frames, confirmations.size()));
    confirmations.delete();
    end_case();

    begin_case("host untrained in mid-traffic: bursts only between frames, then data again");
    clear_counts();
    for (int b = 0; b < 4; b++) add_batch(300, sequence_number++);
    cycles(100);
    far_trained = 1'b0;
    cycles(600);
    total = data_frames + notice_frames;
    check(bursts >= 3, $sformatf("%0d bursts while the host is untrained", bursts));
    cycles(300);
    check(data_frames + notice_frames == total, "frames sent while the host is untrained");
    far_trained = 1'b1;
    drain("retrain", 20000);
    confirmations.delete();
    end_case();

    begin_case("a flush in the middle of a data frame: failing check word, sent and notice number reloaded");
    clear_counts();
    add_batch(600, sequence_number++);
    while (data_frames < 3 || line_state != LINE_PAYLOAD || line_words.size() < 10) cycles(1);
    fifo_hold = 1'b1;
    start_sent = 9'd400;
    notice_start = 16'd7000;
    generation++;
    cycles(100);
    fifo_hold = 1'b0;
    fifo_units = 400;
    cycles(400);
    check(exposed_bad == 1, $sformatf("%0d frames cut by the flush", exposed_bad));
    check(bad_checks == 1, $sformatf("%0d failing check words", bad_checks));
    check(idles >= 2, $sformatf("%0d idle frames after the flush", idles));
    check(reads_empty == 0 && reads_untaken == 0, $sformatf("%0d reads from an empty queue after the flush", reads_empty));
    taken.delete();
    add_batch(70, 7000);
    drain("after the flush", 3000);
    check(confirmations.size() == 1 && confirmations[0] == 7000, $sformatf("confirmations %p, want 7000", confirmations));
    confirmations.delete();
    end_case();

    begin_case("a short flush in a data frame: no word read after the hold");
    clear_counts();
    add_batch(600, 7001);
    while (data_frames < 3 || line_state != LINE_PAYLOAD || line_words.size() < 10) cycles(1);
    fifo_hold = 1'b1;
    start_sent = 9'd20;
    notice_start = 16'd7001;
    generation++;
    cycles(30);
    fifo_hold = 1'b0;
    fifo_units = 20;
    cycles(200);
    check(reads_empty == 0 && reads_untaken == 0,
          $sformatf("%0d words read from an empty queue, %0d of untaken frames after a flush of 30 cycles", reads_empty, reads_untaken));
    check(exposed_bad == 1, $sformatf("%0d frames cut by the flush", exposed_bad));
    end_case();

    begin_case("reset with the host still trained: bursts for 10 us, then data");
    clear_counts();
    reset_link(200, 9000, 1'b1);
    fifo_units = 200;
    sequence_number = 9000;
    add_batch(40, sequence_number++);
    cycles(1300);
    check(data_frames == 0, "data frame within 1,300 cycles of the reset with the host never untrained");
    check(first_burst_cycle >= reset_end_cycle && first_burst_cycle - reset_end_cycle <= 5,
          $sformatf("first burst word %0d cycles after the reset, want the first cycle and 4 of pipeline",
                    first_burst_cycle - reset_end_cycle));
    drain("after the reset", 1000);
    check(last_burst_cycle - reset_end_cycle >= 1350, $sformatf("last burst %0d cycles after the reset", last_burst_cycle - reset_end_cycle));
    check(first_data_cycle - reset_end_cycle <= 1700, $sformatf("first data frame %0d cycles after the reset", first_data_cycle - reset_end_cycle));
    confirmations.delete();
    end_case();

    begin_case("reset, the host reports untrained and trained again, then data in order");
    clear_counts();
    reset_link(33, 12, 1'b1);
    fifo_units = 33;
    sequence_number = 12;
    cycles(300);
    far_trained = 1'b0;
    cycles(300);
    far_trained = 1'b1;
    for (int b = 0; b < 3; b++) add_batch(100, sequence_number++);
    drain("after the retrain", 5000);
    check(first_data_cycle >= 0 && first_data_cycle - last_burst_cycle < 200,
          $sformatf("first data frame %0d cycles after the last burst", first_data_cycle - last_burst_cycle));
    check(confirmations.size() == 3, $sformatf("%0d confirmations", confirmations.size()));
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
