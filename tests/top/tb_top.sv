`timescale 1ps/1ps

// the host's delays follow its drifting clock and are computed at run time
/* verilator lint_off ZERODLY */

module tb_top;
  import c2r_pkg::*;

  localparam real BIT_PS         = 1.0e6 / 600.0;
  localparam int  RING           = 64;
  localparam int  LEAD           = 8;
  localparam int  FRAME_PAYLOAD_WORDS = 64;
  localparam logic [15:0] REG_CONTROL   = 16'h0004;
  localparam logic [15:0] REG_STATUS    = 16'h0008;
  localparam logic [15:0] REG_SCRATCH   = 16'h000C;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0300;

  // board
  logic        ref_clk;
  logic        board_rst_n = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso, irq_n;
  logic        rx_clk_p;
  logic [15:0] rx_data_p;
  // driven by the ODDRX2F model, whose edge processes lint counts as drivers
  /* verilator lint_off MULTIDRIVEN */
  logic        tx_clk_p;
  /* verilator lint_on MULTIDRIVEN */
  logic [15:0] tx_data_p;

  c2r_top dut (.*);

  initial begin
    ref_clk = 1'b0;
    forever #20000 ref_clk = !ref_clk;
  end

  // run settings
  string case_dir, case_name;
  real   host_ppm = 90.0;
  real   wander_ppm = 20.0;
  real   wander_us = 37.0;
  int    skew_spread_ps = 3000;
  int    seed = 1;
  int    egress_window = 320;
  real   latency_limit_ns = 2000.0;
  real   timeout_us = 0.0;
  int    stall_percent = 12;
  int    frame_words = FRAME_PAYLOAD_WORDS;
  bit    trace_frames = 0;

  int    skew_ps [16];
  int    skew_max_ps;

  // verdict
  int checks = 0;
  int misses = 0;
  int misses_shown = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      misses++;
      if (misses_shown < 40) $display("MISS %s: %s", case_name, message);
      misses_shown++;
    end
  endfunction

  function automatic void fatal_miss(input string message);
    misses++;
    $display("MISS %s: %s", case_name, message);
  endfunction

  // case files

  // class members are read through handles, which lint does not follow
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off DECLFILENAME */
  class batch_item;
    int           number;
    logic [127:0] words [$];
    string        fault_kind [$];
    int           fault_arg [$];
  endclass

  class outcome;
    int           number;
    string        kind;
    int           reason;
    logic [63:0]  words [$];
    int           blocks;
    logic [255:0] bad;
    real          input_ps;
    real          previous_ps;
    real          first_ps;
  endclass
  /* verilator lint_on DECLFILENAME */
  /* verilator lint_on UNUSEDSIGNAL */

  batch_item batches [$];
  outcome    expected [$];
  outcome    received [$];

  function automatic string trim(input string text);
    int first, last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r")) last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  function automatic bit is_hex(input string text, input int digits);
    if (text.len() != digits) return 0;
    for (int i = 0; i < digits; i++)
      if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]})) return 0;
    return 1;
  endfunction

  function automatic void split(input string text, output string parts [$]);
    int start;
    parts.delete();
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " " || text[i] == "\t") begin
        if (start >= 0) parts.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic void read_ingress(input string path);
    int           file, number, fields, argument;
    string        line, first, second, third;
    string        parts [$];
    string        pending_kind [$];
    int           pending_arg [$];
    batch_item    current;
    logic [127:0] value;

    file = $fopen(path, "r");
    if (file == 0) begin
      fatal_miss({"cannot open ", path});
      return;
    end
    number = 0;
    current = null;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      split(line, parts);
      fields = parts.size();
      first = parts[0];
      second = fields > 1 ? parts[1] : "";
      third = fields > 2 ? parts[2] : "";
      if (first == "fault" && fields == 3 && current == null
          && (second inside {"crc", "rx_reset", "tx_reset", "core_reset", "reg_reset", "clock_stop",
                             "lane_stuck0", "lane_stuck1", "lane_invert", "lane_spoil", "lose_frame", "lose_notice",
                             "staging_double", "tx_reset_notices", "tx_reset_blocks", "egress_hold", "tx_reset_waiting",
                             "tx_reset_unconfirmed", "confirm_stall", "progress_watch", "frame_format", "header_sequence",
                             "abandon", "crc_run", "short_frames", "power_up_access", "reg_first_cycle", "core_reset_gap"}
                             || link_fault_kind(second))
          && $sscanf(third, "%d", argument) == 1) begin
        pending_kind.push_back(second);
        pending_arg.push_back(argument);
      end else if (first == "batch" && fields == 2 && current == null && $sscanf(second, "%d", argument) == 1) begin
        current = new;
        current.number = argument;
        current.fault_kind = pending_kind;
        current.fault_arg = pending_arg;
        pending_kind.delete();
        pending_arg.delete();
      end else if (first == "end" && fields == 1 && current != null) begin
        batches.push_back(current);
        current = null;
      end else if (fields == 1 && current != null && is_hex(first, 32)) begin
        void'($sscanf(first, "%h", value));
        current.words.push_back(value);
      end else begin
        fatal_miss($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
      end
    end
    $fclose(file);
    if (current != null || pending_kind.size() != 0) fatal_miss({path, ": ends inside a batch"});
  endfunction

  function automatic void read_expect(input string path);
    int          file, number, fields, argument, code;
    string       line, first, second, third, fourth;
    string       parts [$];
    outcome      item;
    logic [63:0] word;

    file = $fopen(path, "r");
    if (file == 0) begin
      fatal_miss({"cannot open ", path});
      return;
    end
    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      number++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") continue;
      split(line, parts);
      fields = parts.size();
      first = parts[0];
      second = fields > 1 ? parts[1] : "";
      third = fields > 2 ? parts[2] : "";
      fourth = fields > 3 ? parts[3] : "";
      if (first == "batch" && fields == 4 && third inside {"end", "drop", "abort", "lost"}
          && $sscanf(second, "%d", argument) == 1 && $sscanf(fourth, "%d", code) == 1) begin
        item = new;
        item.number = argument;
        item.kind = third;
        item.reason = third == "end" ? 0 : code;
        item.blocks = third == "end" ? code : 0;
        item.bad = '0;
        expected.push_back(item);
      end else if (first == "w" && fields == 2 && is_hex(second, 16) && expected.size() > 0
                   && expected[$].kind == "end") begin
        void'($sscanf(second, "%h", word));
        expected[$].words.push_back(word);
      end else if (first == "bad" && fields == 2 && is_hex(second, 64) && expected.size() > 0
                   && expected[$].kind == "end") begin
        void'($sscanf(second, "%h", expected[$].bad));
      end else begin
        fatal_miss($sformatf("%s:%0d: cannot parse '%s'", path, number, line));
      end
    end
    $fclose(file);
  endfunction

  // frame checks

  // the frame checks stay calls, because inlined at every send they made the
  // host process too large to compile in CI time
  function automatic logic [7:0] header_check(input logic [63:0] header);
    /*verilator no_inline_task*/
    logic [7:0] c;
    c = '0;
    for (int i = 63; i >= 8; i--)
      c = {c[6:0], 1'b0} ^ ((c[7] ^ header[i]) ? 8'h07 : 8'h00);
    return c;
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [63:0] word);
    /*verilator no_inline_task*/
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 64; i++)
      c = (c >> 1) ^ ((c[0] ^ word[i]) ? 32'hEDB8_8320 : 32'h0);
    return c;
  endfunction

  function automatic logic [63:0] crc_word(input logic [31:0] running);
    return {running, ~running};
  endfunction

  function automatic int units_of(input int words);
    return (words + CREDIT_UNIT_WORDS - 1) / CREDIT_UNIT_WORDS;
  endfunction

  function automatic int count_diff(input int a, input int b);
    return (a - b + 512) % 512;
  endfunction

  // host clock: offset and slow sinusoidal wander against the card's reference

  real    start_ps = 0.0;
  real    pause_ps [$];
  longint pause_word [$];

  function automatic real bit_time(input longint k);
    real t, span, kk;
    kk = real'(k);
    span = wander_us * 1.0e6 / BIT_PS;
    t = start_ps + kk * BIT_PS * (1.0 + host_ppm * 1.0e-6)
        + BIT_PS * wander_ppm * 1.0e-6 * span / (2.0 * 3.14159265358979) * (1.0 - $cos(2.0 * 3.14159265358979 * kk / span));
    foreach (pause_ps[i])
      if (k >= 4 * pause_word[i]) t += pause_ps[i];
    return t;
  endfunction

  // host transmitter: word ring and lane drivers

  logic [63:0] ring [RING];
  longint      ring_index [RING];
  longint      next_word = 0;
  longint      payload_end_word = 0;
  bit          batches_sent = 0;
  bit          host_running = 0;

  function automatic int slot_of(input longint word);
    return int'(word % longint'(RING));
  endfunction

  task automatic emit(input logic [63:0] word);
    real due;
    due = bit_time(4 * (next_word - longint'(LEAD)));
    if (due > $realtime) #(due - $realtime);
    ring[slot_of(next_word)] = word;
    ring_index[slot_of(next_word)] = next_word;
    next_word++;
  endtask

  initial foreach (ring[i]) begin
    ring[i] = '0;
    ring_index[i] = -1;
  end

  // ingress lane faults
  int  fault_lane = 5;
  int  lane_fault_mode = 0;
  real lane_fault_onset_ps = -1.0;

  function automatic logic lane_fault_value(input logic value, input longint k, input real t);
    if (lane_fault_onset_ps < 0.0) lane_fault_onset_ps = t;
    case (lane_fault_mode)
      1: return 1'b0;
      2: return 1'b1;
      default: return k[1:0] == 2'd0 ? !value : value;
    endcase
  endfunction

  logic forwarded;
  assign rx_clk_p = forwarded;

  initial begin
    longint k;
    real    t;
    forwarded = 1'b0;
    wait (host_running);
    k = 0;
    forever begin
      t = bit_time(k);
      if (t > $realtime) #(t - $realtime);
      forwarded = k[0] == 1'b0;
      k++;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : host_lanes
    logic value;
    assign rx_data_p[lane] = value;

    initial begin
      longint k;
      real    t;
      value = 1'b0;
      wait (host_running);
      k = 0;
      forever begin
        t = bit_time(k) + real'(skew_ps[lane]);
        if (t > $realtime) #(t - $realtime);
        // a word the framer has not written in time goes out as zero
        value = ring_index[slot_of(k >> 2)] == (k >> 2) ? ring[slot_of(k >> 2)][4 * lane + int'(k[1:0])] : 1'b0;
        if (lane == fault_lane && lane_fault_mode != 0) value = lane_fault_value(value, k, t);
        k++;
      end
    end
  end

  // egress lane delays seen by the host receiver
  int          egress_skew_ps = 0;
  real         egress_wander_ps = 0.0;
  real         egress_delay_ps [16];
  real         egress_delay_max_ps = 0.0;
  real         tx_change_ps [$];
  logic [15:0] tx_change_lanes [$];

  // recovery state
  string       detect_fault = "";
  real         detect_from_ps = -1.0;
  bit          detected = 0;
  int          detections = 0;
  int          failure_cause = 0;
  int          egress_data_words = 0;
  int          drain_words_at_fault = 0;
  int          draining [$];
  bit          corrupt_header = 0;
  int          lost_frame_batch = -1;
  int          lost_frame_index = -1;
  bit          notice_to_lose [int];
  int          hold_fault = -1;
  bit          spi_hold = 0;
  event        upset_go;
  int          upset_bank = 0;
  int          upset_bank_word = 0;
  logic [63:0] upset_original = '0;
  int          upset_half = -1;
  int          upset_partition = 0;
  int          upset_word = 0;
  int          upsets = 0;

  // notice confirmations and repeats
  int          unconfirmed_target = -1;
  bit          unconfirmed_accepted = 0;
  bit          unconfirmed_done = 0;
  bit          tx_reset_forced = 0;
  int          late_confirms = 0;
  real         confirm_delay_ns = 0.0;
  int          confirm_holds = 0;
  bit          stall_armed = 0;
  int          unconfirmed_most = 0;
  int          notice_due_cycles = 0;
  int          repeat_notices = 0;
  int          open_most = 0;
  int          repeat_aborts [int];
  real         notice_out_ps [int];
  real         notice_confirmed_ps [int];

  // host link state

  bit        card_seen = 0;
  bit        card_trained = 0;
  bit        card_untrained_seen = 0;
  int        host_epoch = 0;
  int        host_sent = 0;
  int        grant_seen = 0;
  int        egress_grant = 0;
  bit        egress_expect_valid = 0;
  int        egress_expect = 0;
  int        epochs_seen = 0;
  bit        host_locked = 0;
  bit        host_trained = 0;
  int        bad_frames = 0;
  bit        bad_frames_allowed = 0;

  // batches the host has started and holds no notice for, in order
  int          in_flight [$];
  logic [63:0] held_words [int][$];
  int          held_units [int];
  bit          closed [int];

  // latency bookkeeping
  real input_end [int];
  real first_block [int];
  real last_block_end = 0.0;
  real previous_end [int];
  real fault_start [$];
  real fault_end [$];
  int  latency_measured = 0;
  int  latency_exempt = 0;
  real latency_worst = 0.0;

  // the host numbers batches from zero in every card epoch; the case's own
  // numbers are mapped onto these, in the batch header and the expected records
  int link_of [int];
  int case_of [int];
  int next_link = 0;
  logic [15:0] oldest_unsent = '0;

  function automatic void renumber(ref logic [63:0] words [$], input logic [15:0] number);
    int next;
    next = 0;
    while (next < words.size()) begin
      words[next][63:48] = number;
      next += 1 + (int'(words[next][36:20]) + 7) / 8;
    end
  endfunction

  function automatic int held_total();
    int total;
    total = 0;
    foreach (held_units[s]) total += held_units[s];
    return total;
  endfunction

  // scoreboard

  function automatic void compare(input outcome got);
    outcome want;
    int     index, differ, mapped;
    logic [63:0] renumbered [$];
    index = received.size();
    received.push_back(got);
    if (index >= expected.size()) begin
      check(0, $sformatf("record %0d: batch %0d %s beyond the %0d expected", index, got.number, got.kind, expected.size()));
      return;
    end
    want = expected[index];
    mapped = link_of.exists(want.number) ? link_of[want.number] : -1;
    check(mapped == got.number && want.kind == got.kind,
          $sformatf("record %0d: batch %0d %s, expected batch %0d (case %0d) %s", index, got.number, got.kind, mapped, want.number, want.kind));
    if (mapped != got.number || want.kind != got.kind) return;
    if (want.kind != "end") begin
      check(want.reason == got.reason, $sformatf("batch %0d %s: reason %0d, expected %0d", got.number, got.kind, got.reason, want.reason));
      return;
    end
    differ = 0;
    renumbered = want.words;
    renumber(renumbered, 16'(mapped));
    for (int i = 0; i < want.words.size() && i < got.words.size(); i++) begin
      logic [63:0] word;
      word = renumbered[i];
      checks++;
      if (word != got.words[i]) begin
        if (differ < 3) $display("MISS %s: batch %0d word %0d: %016h, expected %016h", case_name, got.number, i, got.words[i], word);
        differ++;
      end
    end
    misses += differ;
    if (differ > 3) $display("MISS %s: batch %0d: %0d words differ in all", case_name, got.number, differ);
    check(want.words.size() == got.words.size(), $sformatf("batch %0d: %0d data words, expected %0d", got.number, got.words.size(), want.words.size()));
    check(want.blocks == got.blocks, $sformatf("batch %0d: end notice %0d blocks, expected %0d", got.number, got.blocks, want.blocks));
    check(want.bad == got.bad, $sformatf("batch %0d: bad-block bitmap %064h, expected %064h", got.number, got.bad, want.bad));
  endfunction

  function automatic void close_batch(input int number, input string kind, input int reason, input int blocks, input logic [255:0] bad);
    outcome got;
    got = new;
    got.number = number;
    got.kind = kind;
    got.reason = reason;
    got.blocks = blocks;
    got.bad = bad;
    if (kind == "end" && held_words.exists(number)) got.words = held_words[number];
    got.input_ps = input_end.exists(number) ? input_end[number] : -1.0;
    got.previous_ps = previous_end.exists(number) ? previous_end[number] : -1.0;
    got.first_ps = first_block.exists(number) ? first_block[number] : -1.0;
    input_end.delete(number);
    previous_end.delete(number);
    first_block.delete(number);
    held_words.delete(number);
    held_units.delete(number);
    closed[number] = 1;
    if (number == unconfirmed_target && kind == "end") unconfirmed_accepted = 1;
    foreach (in_flight[i])
      if (in_flight[i] == number) begin
        in_flight.delete(i);
        break;
      end
    compare(got);
  endfunction

  // a new card epoch ends every batch in flight, which the host takes as dropped with reason 8
  function automatic void new_epoch();
    int lost [$];
    lost = in_flight;
    foreach (lost[i]) close_batch(lost[i], "drop", int'(REASON_RESET), 0, '0);
    next_link = 0;
    oldest_unsent = '0;
    repeat_aborts.delete();
    closed.delete();
    held_words.delete();
    held_units.delete();
    input_end.delete();
    previous_end.delete();
    first_block.delete();
  endfunction

  // magic and header check were tested by the hunt
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void handle_frame(input logic [63:0] header, input logic [63:0] payload [$]);
    int          kind, epoch, grant, sent, number, length;
    logic [63:0] notice;
    int          notice_number, notice_kind;
    logic [255:0] bitmap;

    kind = int'(header[59:58]);
    length = int'(header[53:47]);
    epoch = int'(header[46:43]);
    grant = int'(header[42:34]);
    sent = int'(header[33:25]);
    number = int'(header[24:9]);

    if (trace_frames)
      $display("%0t: card %s frame, batch %0d%s%s, %0d words, epoch %0d, grant %0d, sent %0d, trained %0b%s",
               $time, kind == 0 ? "idle" : kind == 1 ? "data" : "notice", number, header[55] ? " first" : "",
               header[54] ? " last" : "", length, epoch, grant, sent, header[8],
               kind == 2 ? $sformatf(", notice %016h", payload[0]) : "");
    check(header[57:56] == 2'd1, $sformatf("egress frame of image format %0d", header[57:56]));
    epoch_follow(epoch);

    if (!card_seen || epoch != host_epoch) begin
      if (card_seen) begin
        new_epoch();
        epochs_seen++;
      end
      card_seen = 1;
      host_epoch = epoch;
      host_sent = grant;
      grant_seen = grant;
      egress_grant = (sent + egress_window) % 512;
      egress_expect_valid = 0;
    end

    reset_port_watch(grant, kind);
    grant_seen = grant;
    if (!header[8]) card_untrained_seen = 1;
    card_trained = header[8];

    // a gap in the card's sent count means data frames were lost
    if (egress_expect_valid && sent != egress_expect && !bad_frames_allowed)
      check(0, $sformatf("egress sent count %0d, expected %0d", sent, egress_expect));

    // units sent and never received come back as credit
    begin
      int offer;
      offer = (sent - held_total() + egress_window + 1024) % 512;
      if (count_diff(offer, egress_grant) <= egress_window) egress_grant = offer;
    end
    egress_expect_valid = 1;
    egress_expect = kind == int'(FRAME_DATA) ? (sent + units_of(length)) % 512 : sent;

    // an idle frame names the oldest batch whose notice the card has not sent,
    // and notices and blocks leave in batch order, so an open batch below the
    // number of any good header has lost its notice
    while (in_flight.size() > 0 && (number - in_flight[0] + 65536) % 65536 inside {[1:2]})
      close_batch(in_flight[0], "lost", 0, 0, '0);

    if (kind == int'(FRAME_DATA)) begin
      egress_data_words += length;
      if (closed.exists(number) || !(number inside {in_flight})) begin
        check(0, $sformatf("data frame of batch %0d, which is not in flight", number));
        return;
      end
      if (header[55]) begin
        check(!held_words.exists(number) || held_words[number].size() == 0,
              $sformatf("batch %0d starts twice", number));
        if (!first_block.exists(number)) first_block[number] = payload_start_ps;
        previous_end[number] = last_block_end;
      end else begin
        check(held_words.exists(number) && held_words[number].size() > 0,
              $sformatf("batch %0d continues without a first frame", number));
      end
      foreach (payload[i]) held_words[number].push_back(payload[i]);
      held_units[number] = (held_units.exists(number) ? held_units[number] : 0) + units_of(length);
      if (header[54]) last_block_end = payload_end_ps;
    end else if (kind == int'(FRAME_NOTICE)) begin
      notice = payload[0];
      notice_kind = int'(notice[7:0]);
      notice_number = int'(notice[63:48]);
      check(notice[47:25] == '0, $sformatf("notice word %016h has nonzero reserved bits", notice));
      check(notice_number == number || number == 0, $sformatf("notice of batch %0d in a frame of batch %0d", notice_number, number));
      if (notice_kind == int'(NOTICE_END)) begin
        check(length == 5, $sformatf("end notice of %0d words", length));
        bitmap = {payload[4], payload[3], payload[2], payload[1]};
        if (closed.exists(notice_number)) check(0, $sformatf("second end notice for batch %0d", notice_number));
        else if (!(notice_number inside {in_flight})) check(0, $sformatf("end notice for batch %0d, which was never sent", notice_number));
        else begin
          check(in_flight[0] == notice_number, $sformatf("end notice for batch %0d ahead of batch %0d", notice_number, in_flight[0]));
          close_batch(notice_number, "end", 0, int'(notice[24:16]), bitmap);
        end
      end else if (notice_kind == int'(NOTICE_DROP) || notice_kind == int'(NOTICE_ABORT)) begin
        check(length == 1, $sformatf("drop or abort notice of %0d words", length));
        // repeats and aborts of batches already closed are ignored, as the host does
        if (closed.exists(notice_number)) repeat_notice(notice_number, notice_kind, int'(notice[15:8]));
        if (!closed.exists(notice_number)) begin
          if (!(notice_number inside {in_flight}))
            check(0, $sformatf("notice for batch %0d, which was never sent", notice_number));
          else begin
            check(notice_kind == int'(NOTICE_ABORT) || !held_words.exists(notice_number) || held_words[notice_number].size() == 0,
                  $sformatf("drop notice for batch %0d after its blocks", notice_number));
            close_batch(notice_number, notice_kind == int'(NOTICE_DROP) ? "drop" : "abort", int'(notice[15:8]), 0, '0);
          end
        end
      end else begin
        check(0, $sformatf("notice of kind %0d", notice_kind));
      end
    end
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // host receiver: samples the card's lanes a quarter clock after each forwarded edge

  real         last_edge_ps;
  logic [31:0] history [16];
  int          lane_shift [16];
  longint      mark_bit [16];
  longint      bit_count = 0;
  int          phase = 0;
  real         bit_start [4];
  real         word_start_ps = 0.0;
  real         word_end_ps = 0.0;
  real         payload_start_ps = 0.0;
  real         payload_end_ps = 0.0;

  typedef enum int { HUNT, PAYLOAD } receive_state_t;
  receive_state_t receive_state = HUNT;
  logic [63:0]    frame_header;
  logic [63:0]    frame_payload [$];
  logic [31:0]    frame_crc;
  int             frame_remaining;
  int             junk_words = 0;

  function automatic bit header_good(input logic [63:0] word);
    int kind, length;
    kind = int'(word[59:58]);
    length = int'(word[53:47]);
    if (word[63:60] != FRAME_MAGIC || header_check(word) != word[7:0]) return 0;
    case (kind)
      0: return length == 0;
      1: return length >= 1 && length <= 64;
      2: return length >= 1 && length <= 8;
      default: return 0;
    endcase
  endfunction

  function automatic void receive_word(input logic [63:0] word);
    case (receive_state)
      HUNT: begin
        if (header_good(word)) begin
          frame_header = word;
          frame_payload.delete();
          frame_crc = crc_step(32'hFFFF_FFFF, word);
          frame_remaining = int'(word[53:47]);
          receive_state = PAYLOAD;
        end else if (word != '0 && word != TRAIN_WORD && word != TRAIN_MARK) begin
          junk_words++;
          if (!bad_frames_allowed) check(0, $sformatf("egress word %016h outside a frame", word));
        end
      end
      PAYLOAD: begin
        if (frame_remaining > 0) begin
          if (frame_payload.size() == 0) payload_start_ps = word_start_ps;
          payload_end_ps = word_end_ps;
          frame_payload.push_back(word);
          frame_crc = crc_step(frame_crc, word);
          frame_remaining--;
        end else begin
          receive_state = HUNT;
          if (word == crc_word(frame_crc)) begin
            if (host_locked) host_trained = 1;
            if (!host_drops_frame(frame_header, frame_payload)) handle_frame(frame_header, frame_payload);
          end else begin
            bad_frames++;
            if (!bad_frames_allowed)
              check(0, $sformatf("egress frame %016h with CRC word %016h, expected %016h", frame_header, word, crc_word(frame_crc)));
          end
        end
      end
    endcase
  endfunction

  // each lane aligns on its own marker nibble and waits for the latest lane
  function automatic void receive_bit(input logic [15:0] lanes, input real sample_ps);
    logic [63:0] candidate;
    int          slot;
    longint      newest, oldest;
    for (int lane = 0; lane < 16; lane++) history[lane] = {lanes[lane], history[lane][31:1]};
    for (int lane = 0; lane < 16; lane++)
      for (int k = 0; k < 4; k++) candidate[4 * lane + k] = history[lane][28 - lane_shift[lane] + k];
    slot = int'(bit_count % 4);
    bit_start[slot] = sample_ps - BIT_PS / 2.0 - egress_delay_max_ps;
    if (!host_locked) begin
      newest = -1000;
      oldest = bit_count;
      for (int lane = 0; lane < 16; lane++) begin
        if (history[lane][31:24] == 8'h31) mark_bit[lane] = bit_count;
        if (mark_bit[lane] > newest) newest = mark_bit[lane];
        if (mark_bit[lane] < oldest) oldest = mark_bit[lane];
      end
      if (newest == bit_count && newest - oldest <= 12) begin
        foreach (lane_shift[lane]) lane_shift[lane] = int'(newest - mark_bit[lane]);
        host_locked = 1;
        phase = slot;
        receive_state = HUNT;
      end
    end else if (slot == phase) begin
      word_start_ps = bit_start[(slot + 1) % 4];
      word_end_ps = sample_ps + BIT_PS / 2.0 - egress_delay_max_ps;
      receive_word(candidate);
    end
    bit_count++;
  endfunction

  initial begin
    last_edge_ps = 0.0;
    foreach (mark_bit[lane]) mark_bit[lane] = -1000;
    foreach (lane_shift[lane]) lane_shift[lane] = 0;
  end

  always @(tx_clk_p) begin
    last_edge_ps = $realtime;
    #(BIT_PS / 2.0);
    receive_bit(egress_lanes($realtime), $realtime);
  end

  // no forwarded clock for 20 ns: the host receiver unlocks and reports untrained
  initial forever begin
    #10000;
    if (host_locked && $realtime - last_edge_ps > 20000.0) begin
      host_locked = 0;
      host_trained = 0;
      receive_state = HUNT;
    end
  end

  // columnar input rate at the pins, first to last payload word of the run

  longint rate_first_word = -1;
  longint rate_last_word = -1;
  longint rate_bytes = 0;

  function automatic void rate_note(input longint first_word, input int words);
    if (rate_first_word < 0) rate_first_word = first_word;
    rate_last_word = first_word + longint'(words) - 1;
    rate_bytes += 8 * longint'(words);
  endfunction

  function automatic void rate_report();
    real first_ps, last_ps;
    if (rate_first_word < 0) return;
    first_ps = bit_time(4 * rate_first_word);
    last_ps = bit_time(4 * (rate_last_word + 1));
    $display("RATE %s bytes %0d first_ps %.0f last_ps %.0f gbps %.4f", case_name, rate_bytes, first_ps, last_ps,
             real'(rate_bytes) * 1000.0 / (last_ps - first_ps));
  endfunction

  // host framer

  task automatic send_frame(input int kind, input logic [63:0] payload [$], input logic [15:0] number,
                            input bit first, input bit last, input int flip);
    logic [63:0] header;
    logic [31:0] crc;
    int          length;
    length = payload.size();
    header = '0;
    header[63:60] = FRAME_MAGIC;
    header[59:58] = 2'(kind);
    header[57:56] = frame_image_format(kind, number, first);
    header[55] = first;
    header[54] = last;
    header[53:47] = 7'(length);
    header[46:43] = 4'(host_epoch);
    header[42:34] = 9'(egress_grant);
    header[33:25] = 9'(host_sent);
    header[24:9] = number;
    header[8] = host_trained;
    header[7:0] = header_check(header);
    regs_frame_sent(kind, length, header, flip >= 0 || corrupt_header);
    crc = crc_step(32'hFFFF_FFFF, header);
    foreach (payload[i]) crc = crc_step(crc, payload[i]);
    if (trace_frames && kind != 0)
      $display("%0t: host %s frame at word %0d, batch %0d%s%s, %0d words, sent %0d, grant seen %0d%s", $time, kind == 1 ? "data" : "other",
               next_word, number, first ? " first" : "", last ? " last" : "", length, host_sent, grant_seen, flip >= 0 ? ", corrupted" : "");
    emit(corrupt_header ? header ^ 64'h1 : header);
    foreach (payload[i]) emit(i == 0 && flip >= 0 ? payload[i] ^ (64'd1 << flip) : payload[i]);
    payload_end_word = next_word;
    emit(crc_word(crc));
    if (kind == int'(FRAME_DATA)) begin
      rate_note(payload_end_word - longint'(length), length);
      host_sent = (host_sent + units_of(length)) % 512;
    end
  endtask

  logic [63:0] no_payload [$];
  longint      last_header_word = 0;
  int          advertised_grant = -1;
  bit          advertised_trained = 0;

  task automatic send_idle();
    last_header_word = next_word;
    advertised_grant = egress_grant;
    advertised_trained = host_trained;
    send_frame(int'(FRAME_IDLE), no_payload, oldest_unsent, 0, 0, -1);
  endtask

  // one step of waiting: a training burst while the card is untrained, an
  // idle frame when one is due, otherwise a gap word
  task automatic idle_step();
    if (!card_trained) begin
      for (int i = 0; i < TRAIN_BURST_WORDS - 1; i++) emit(TRAIN_WORD);
      emit(TRAIN_MARK);
      send_idle();
    end else if (next_word - last_header_word > 100 || egress_grant != advertised_grant
                 || host_trained != advertised_trained) begin
      send_idle();
    end else begin
      emit('0);
    end
  endtask

  function automatic bit credit_for(input int units);
    int available;
    available = count_diff(grant_seen, host_sent);
    return card_trained && available >= units && available <= 2 * INGRESS_WINDOW_UNITS + 64;
  endfunction

  // board controller: SPI master

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              output logic [7:0] status, output logic [31:0] read_data);
    logic [63:0] out, in;
    out = {command, address, 8'h00, data};
    in = '0;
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
    wait (!spi_hold);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #400000;
    status = in[39:32];
    read_data = in[31:0];
    check(in[63:40] == '0, $sformatf("spi_miso high during the command and address of a transfer to %04h", address));
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [7:0]  status;
    logic [31:0] ignored;
    spi_transfer(8'h00, address, data, status, ignored);
    check(ignored == '0, $sformatf("spi_miso high during the data of a write to %04h", address));
    check(status == 8'hA5, $sformatf("SPI write of %s at %04h: status %02h", what, address, status));
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value, input string what);
    logic [7:0] status;
    spi_transfer(8'h80, address, '0, status, value);
    check(status == 8'hA5, $sformatf("SPI read of %s at %04h: status %02h", what, address, status));
  endtask

  // the domain's reset in c2r_top, watched from before the releasing write
  bit  released = 0;
  real release_ps = 0.0;

  task automatic watch_release(input string domain);
    released = 0;
    fork
      begin
        case (domain)
          "rx":   @(negedge dut.rx_rst);
          "tx":   @(negedge dut.tx_rst);
          "core": @(negedge dut.core_rst);
          default: @(negedge dut.reg_rst);
        endcase
        release_ps = $realtime;
        released = 1;
      end
    join_none
  endtask

  // spi_cs_n falls in the first reg_clk cycle after the reset ends. A reset
  // released by a CONTROL write can end inside the 400 ns that spi_cs_n must
  // stay high, and the transfer then starts as soon as that time is over.
  task automatic first_cycle_access(input string domain);
    logic [31:0] value;
    wait (released);
    @(posedge ref_clk);
    #1000;
    $display("%0t: %s reset ended, transfer starts %.0f ns later", $time, domain, ($realtime - release_ps) / 1000.0);
    case (domain)
      "rx": begin
        spi_write(16'h0400, 32'hFFFF_FFFF, "read-only LANE 0 after the rx reset");
        spi_read(16'h0400, value, "LANE 0");
      end
      "core": spi_write(16'h0180, 32'h1, "COUNTER_CLEAR after the core reset");
      default: begin
        spi_write(REG_SCRATCH, 32'h5C00_0000 | 32'(epochs_seen) << 8 | 32'(checks % 256), {"SCRATCH after the ", domain, " reset"});
        spi_read(REG_SCRATCH, value, "SCRATCH");
        check(value[31:24] == 8'h5C, $sformatf("SCRATCH reads %08h after the %s reset", value, domain));
      end
    endcase
  endtask

  string fault_request = "";
  bit    fault_done = 0;

  // time between the two CONTROL transfers of the next core reset, in place
  // of the read that otherwise checks the not-ready answer
  int    core_gap_ns = -1;

  task automatic reset_sequence(input string domain);
    logic [31:0] value;
    logic [31:0] bit_of;
    bit_of = domain == "rx" ? 32'h1 : domain == "tx" ? 32'h2 : domain == "core" ? 32'h4 : 32'h8;
    if (domain == "reg") begin
      spi_write(REG_SCRATCH, 32'hDEAD_0001, "SCRATCH before the reg reset");
      watch_release(domain);
      spi_write(REG_CONTROL, CONTROL_RESET | bit_of, "CONTROL reg_reset");
      first_cycle_access(domain);
      spi_read(REG_CONTROL, value, "CONTROL after the reg reset");
      check(value == CONTROL_RESET, $sformatf("CONTROL reads %08h after the reg reset", value));
      reg_reset_not_ready();
    end else if (domain == "egress_hold") begin
      spi_write(REG_CONTROL, CONTROL_RESET & ~32'h200, "CONTROL egress_enable off");
    end else if (domain == "tx_waiting") begin
      spi_write(REG_CONTROL, CONTROL_RESET & ~32'h200 | 32'h2, "CONTROL tx_reset, egress held");
      watch_release("tx");
      spi_write(REG_CONTROL, CONTROL_RESET & ~32'h200, "CONTROL release, egress held");
      first_cycle_access("tx");
      while (!host_trained) #100000;
      spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL egress_enable on");
      fault_end[hold_fault] = $realtime;
    end else begin
      spi_write(REG_CONTROL, CONTROL_RESET | bit_of, {"CONTROL ", domain, "_reset"});
      if (domain == "core" && core_gap_ns >= 0) #(real'(core_gap_ns) * 1000.0);
      else in_reset_access(domain);
      core_gap_ns = -1;
      watch_release(domain);
      spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL release");
      first_cycle_access(domain);
    end
  endtask

  initial begin
    wait (host_running);
    forever begin
      wait (fault_request != "");
      reset_sequence(fault_request);
      fault_request = "";
      fault_done = 1;
    end
  end

  // a fault that stops the batch: the host sends idle frames or training until
  // the board controller is done and the link is back
  task automatic apply_fault(input string kind, input int argument, input int number);
    real    started;
    if (regs_owns(kind)) begin
      regs_fault(kind, number);
      return;
    end
    if (kind == "egress_hold") begin
      hold_egress();
      return;
    end
    started = $realtime;
    fault_start.push_back(started);
    fault_end.push_back(1.0e30);
    bad_frames_allowed = 1;
    card_untrained_seen = 0;
    if (kind == "clock_stop") begin
      arm_detection(kind, bit_time(4 * next_word - 1));
      pause_word.push_back(next_word);
      pause_ps.push_back(real'(argument) * 1000.0);
      emit('0);
    end else if (kind inside {"lane_stuck0", "lane_stuck1", "lane_invert", "lane_spoil"}) begin
      lane_fault(kind);
    end else if (kind == "tx_reset_waiting") begin
      reset_waiting_batches();
    end else if (kind == "tx_reset_unconfirmed") begin
      reset_unconfirmed(link_of[number]);
    end else begin
      fault_done = 0;
      fault_request = kind.substr(0, kind.len() - 7);
      while (!fault_done) idle_step();
    end

    // the link is back once the card has reported untrained and trained again
    if (kind inside {"rx_reset", "core_reset", "clock_stop", "lane_stuck0", "lane_stuck1", "lane_invert", "lane_spoil"}) begin
      while (!card_untrained_seen || !card_trained) idle_step();
      $display("%0t: link retrained after %s of batch %0d", $time, kind, number);
      if (kind != "rx_reset" && kind != "core_reset") drain_report(kind);
    end
    if (kind inside {"tx_reset", "tx_reset_waiting"}) begin
      while (!host_trained) idle_step();
      $display("%0t: egress retrained after tx_reset of batch %0d", $time, number);
    end
    repeat (200) idle_step();
    bad_frames_allowed = 0;
    fault_end[$] = $realtime;
  endtask

  // the batch is framed under credit, with short frames and gaps now and
  // then; a reset or clock fault cuts it after its Nth word
  task automatic send_batch(input batch_item batch);
    logic [63:0] link [$];
    logic [63:0] payload [$];
    int          position, frame, length, cut, crc_frame, flip, number, epoch_at_start;
    string       cut_kind;
    int          cut_argument;

    // with confirmations held back the host keeps to its two open batches
    while (stall_armed && in_flight.size() >= 2) idle_step();
    link_faults(batch);
    epoch_at_start = epochs_seen;
    number = next_link;
    next_link = (next_link + 1) % 65536;
    link_of[batch.number] = number;
    case_of[number] = batch.number;
    batch.words[0][47:32] = 16'(number) + header_sequence_offset(batch);
    foreach (batch.words[i]) begin
      link.push_back(batch.words[i][63:0]);
      link.push_back(batch.words[i][127:64]);
    end
    cut = -1;
    crc_frame = -1;
    cut_kind = "";
    foreach (batch.fault_kind[i]) begin
      if (regs_background(batch.fault_kind[i], batch.fault_arg[i], number)) continue;
      if (batch.fault_kind[i] == "crc") crc_frame = batch.fault_arg[i];
      else if (batch.fault_kind[i] == "core_reset_gap") core_gap_ns = batch.fault_arg[i];
      else if (batch.fault_kind[i] inside {"lose_frame", "lose_notice", "staging_double", "tx_reset_notices", "tx_reset_blocks",
                                           "confirm_stall"})
        background_fault(batch.fault_kind[i], batch.fault_arg[i], number);
      else if (batch.fault_kind[i] inside {"progress_watch", "frame_format", "header_sequence"})
        data_fault(batch.fault_kind[i], batch.fault_arg[i], number);
      else if (batch.fault_kind[i] == "tx_reset_unconfirmed") begin
        cut = link.size();
        cut_kind = batch.fault_kind[i];
      end
      else if (batch.fault_kind[i] == "clock_stop") begin
        cut = (link.size() / 4) * 2;
        cut_kind = "clock_stop";
        cut_argument = batch.fault_arg[i];
      end else begin
        cut = 2 * batch.fault_arg[i];
        cut_kind = batch.fault_kind[i];
      end
    end

    position = 0;
    frame = 0;
    while (position < link.size()) begin
      if (position == cut) begin
        apply_fault(cut_kind, cut_argument, batch.number);
        cut = -1;
      end
      if (cut < 0 && regs_ends_batch(cut_kind)) break;
      // the card closes a batch cut by an rx or core reset or a lost clock,
      // and the host then sends none of its remaining frames
      if (cut_kind inside {"rx_reset", "core_reset", "clock_stop", "lane_stuck0", "lane_stuck1", "lane_invert", "lane_spoil"}
          && position > 0 && cut < 0) begin
        while (!closed.exists(number) && epochs_seen == epoch_at_start) idle_step();
        oldest_unsent = 16'(next_link);
        return;
      end
      length = link.size() - position;
      if (length > frame_words) length = frame_words;
      if ($urandom_range(99) < stall_percent && length > 2) length = 2 * $urandom_range(1, (length - 1) / 2);
      regs_frame_plan(number, frame == crc_frame, length);
      if (cut > position && position + length > cut) length = cut - position;
      while (!credit_for(units_of(length))) idle_step();
      if ($urandom_range(99) < stall_percent) repeat ($urandom_range(1, 24)) emit('0);
      payload.delete();
      for (int i = 0; i < length; i++) payload.push_back(link[position + i]);
      flip = frame == crc_frame ? 5 : -1;
      corrupt_header = number == lost_frame_batch && frame == lost_frame_index;
      if (corrupt_header) $display("%0t: host spoils the header of frame %0d of batch %0d", $time, frame, number);
      if (position == 0) in_flight.push_back(number);
      if (in_flight.size() > open_most) open_most = in_flight.size();
      // a batch the card has already closed is not sent further
      if (closed.exists(number) || epochs_seen != epoch_at_start) break;
      send_frame(int'(FRAME_DATA), payload, 16'(number), position == 0, position + length == link.size(), flip);
      last_header_word = next_word;
      position += length;
      frame++;
    end
    if (cut == position) apply_fault(cut_kind, cut_argument, batch.number);
    input_end[number] = bit_time(4 * payload_end_word) + real'(skew_max_ps);
    oldest_unsent = 16'(next_link);
  endtask

  // latency check on every batch that ended with an end notice

  function automatic bit during_fault(input real from, input real to);
    foreach (fault_start[i])
      if (from <= fault_end[i] && to >= fault_start[i]) return 1;
    return 0;
  endfunction

  function automatic void latency_report();
    real begin_ps, latency_ns;
    foreach (received[i]) begin
      outcome r;
      r = received[i];
      if (r.kind != "end" || r.first_ps < 0.0 || r.input_ps < 0.0) continue;
      begin_ps = r.input_ps > r.previous_ps ? r.input_ps : r.previous_ps;
      latency_ns = (r.first_ps - begin_ps) / 1000.0;
      if (during_fault(begin_ps, r.first_ps) || during_fault(r.input_ps - 1.0, r.input_ps)) begin
        latency_exempt++;
        continue;
      end
      latency_measured++;
      $display("latency of batch %0d: %.0f ns", r.number, latency_ns);
      if (latency_ns > latency_worst) latency_worst = latency_ns;
      check(latency_ns < latency_limit_ns, $sformatf("batch %0d: first block %.0f ns after its last input word", r.number, latency_ns));
    end
  endfunction

  // closing register reads

  task automatic closing_reads();
    logic [31:0] value;
    int          ended, aborted, dropped [10];
    int          since;
    check(irq_n == 1'b1, "irq_n low with every interrupt disabled");
    spi_read(16'h0000, value, "ID");
    check(value == 32'hC2E0_0101, $sformatf("ID reads %08h", value));
    spi_read(REG_STATUS, value, "STATUS");
    check(value[4:0] == 5'b11111 && value[7:5] == 3'b000 && value[31:16] == 16'hFFFF,
          $sformatf("STATUS reads %08h", value));

    // counters restart with the core, so only records after the last new epoch count
    ended = 0;
    aborted = 0;
    foreach (dropped[r]) dropped[r] = 0;
    since = 0;
    foreach (received[i]) if (received[i].kind == "drop" && received[i].reason == int'(REASON_RESET)) since = i + 1;
    for (int i = since; i < received.size(); i++) begin
      if (received[i].kind inside {"end", "lost"}) ended++;
      else if (received[i].kind == "abort") aborted++;
      else if (received[i].reason < 10) dropped[received[i].reason]++;
    end
    // a batch repeated as an abort after the host took its end notice is
    // counted by the card as aborted, since its record pops with the abort
    for (int i = since; i < received.size(); i++)
      if (received[i].kind == "end" && repeat_aborts.exists(received[i].number)) begin
        ended--;
        aborted++;
      end
    spi_read(16'h0100, value, "batches ended");
    check(value == 32'(ended), $sformatf("ended-batch counter %0d, expected %0d", value, ended));
    spi_read(16'h0138, value, "batches aborted");
    check(value == 32'(aborted), $sformatf("aborted-batch counter %0d, expected %0d", value, aborted));
    for (int r = 1; r <= 7; r++) begin
      spi_read(16'(16'h0140 + 4 * (r - 1)), value, $sformatf("drops of reason %0d", r));
      check(value == 32'(dropped[r]), $sformatf("reason %0d drop counter %0d, expected %0d", r, value, dropped[r]));
    end
    recovery_reads();
    credit_at_rest();
    regs_closing_reads();
  endtask

  task automatic finish_case();
    string verdict;
    latency_report();
    check(received.size() == expected.size(), $sformatf("%0d records received, expected %0d", received.size(), expected.size()));
    notice_report();
    epoch_close();
    if (checks == 0) fatal_miss("nothing was checked");
    $display("latency: %0d batches measured, worst %.0f ns, %0d exempt around faults", latency_measured, latency_worst, latency_exempt);
    $display("checks %0d, misses %0d, bad egress frames %0d, stray words %0d, new epochs %0d", checks, misses, bad_frames, junk_words, epochs_seen);
    rate_report();
    verdict = misses == 0 ? "PASS" : "FAIL";
    $display("RESULT %s %s at %0t ps", verdict, case_name, $time);
    $finish;
  endtask

  // detection time, fault to rx reset

  localparam real CLOCK_DETECT_NS    = 1040.0;
  localparam real BAD_FRAMES_NS      = 3350.0;
  localparam real QUIET_DETECT_NS    = 4040.0;
  localparam real DETECT_LIMIT_NS    = 10000.0;

  task automatic arm_detection(input string kind, input real onset_ps);
    detect_fault = kind;
    detect_from_ps = onset_ps;
    detected = 0;
    drain_words_at_fault = egress_data_words;
    draining.delete();
    foreach (in_flight[i])
      if (input_end.exists(in_flight[i])) draining.push_back(in_flight[i]);
  endtask

  // the receiver checks a frame some words after its last bit has crossed the balls
  real  last_good_ps = -1.0;
  logic good_seen = 1'b0;

  always @(posedge dut.rx_sclk)
    if (dut.good_toggle !== good_seen) begin
      good_seen = dut.good_toggle;
      last_good_ps = $realtime;
    end

  always @(posedge dut.rx_rst) begin
    real onset, taken, bound;
    string path;
    if (detect_fault != "" && !detected) begin
      onset = detect_fault == "clock_stop" ? detect_from_ps : lane_fault_onset_ps;
      taken = ($realtime - onset) / 1000.0;
      if (detect_fault == "clock_stop") begin
        bound = CLOCK_DETECT_NS;
        path = "lost clock";
        failure_cause = 1;
`ifndef GATE_LEVEL
      end else if (dut.monitor.lane_failed_sync) begin
`else
      end else if (1'b0) begin
`endif
        bound = BAD_FRAMES_NS;
        path = "three bad frames";
        failure_cause = 2;
      end else begin
        bound = QUIET_DETECT_NS;
        path = "no good frame";
        failure_cause = 2;
      end
      detected = 1;
      detections++;
      $display("detection: %s%s, rx reset %.0f ns after the fault by %s, bound %.0f ns, limit %.0f ns; last good frame checked %.0f ns after the fault",
               detect_fault, detect_fault == "clock_stop" ? "" : $sformatf(" on lane %0d", fault_lane), taken, path, bound,
               DETECT_LIMIT_NS, (last_good_ps - onset) / 1000.0);
      check(onset >= 0.0 && taken <= bound, $sformatf("%s detected %.0f ns after the fault by %s, bound %.0f ns", detect_fault, taken, path, bound));
      check(taken <= DETECT_LIMIT_NS, $sformatf("%s detected %.0f ns after the fault", detect_fault, taken));
    end
  end

  // a fault other than lane_spoil waits until the batch's last frame has
  // left the host, so that it spoils only idle frames and gaps
  task automatic lane_fault(input string kind);
    real started;
    if (kind != "lane_spoil") repeat (LEAD + 2) emit('0);
    lane_fault_onset_ps = -1.0;
    arm_detection(kind, -1.0);
    lane_fault_mode = kind == "lane_stuck0" ? 1 : kind == "lane_stuck1" ? 2 : 3;
    started = $realtime;
    while (!detected && $realtime - started < 1.2 * DETECT_LIMIT_NS * 1000.0) idle_step();
    check(detected, $sformatf("no rx reset within %.0f ns of %s on lane %0d", 1.2 * DETECT_LIMIT_NS, kind, fault_lane));

    // the lane stays faulty for 1 us of the retraining
    started = $realtime;
    while ($realtime - started < 1.0e6) idle_step();
    lane_fault_mode = 0;
  endtask

  // an eye scan (126 us) outlasts the 50 us drain of a full half, so every
  // batch sealed at the fault has ended by the time the link retrains
  task automatic drain_report(input string kind);
    int words;
    check(detected, $sformatf("no rx reset for %s", kind));
    words = egress_data_words - drain_words_at_fault;
    $display("%0t: %0d egress data words between %s and retraining, batches sealed at the fault: %p", $time, words, kind, draining);
    if (draining.size() > 0)
      check(words > 0, $sformatf("no egress data between %s and retraining, %0d sealed batches waiting", kind, draining.size()));
    foreach (draining[i])
      check(closed.exists(draining[i]), $sformatf("batch %0d, sealed at %s, not closed when the ingress retrained", draining[i], kind));
  endtask

  // faults that leave the ingress stream whole

  task automatic background_fault(input string kind, input int argument, input int number);
    case (kind)
      "lose_frame": begin
        lost_frame_batch = number;
        lost_frame_index = argument;
      end
      "lose_notice": notice_to_lose[number] = 1;
      "confirm_stall": stall_armed = 1;
      "staging_double": fork
        begin
          int at_number = number;
          int at_word = argument;
          staging_upset(at_number, at_word);
        end
      join_none
      default: fork
        begin
          int at_number = number;
          int at_words = argument;
          reset_at_notices(at_number, at_words);
        end
      join_none
    endcase
  endtask

  function automatic bit host_drops_frame(input logic [63:0] header, input logic [63:0] payload [$]);
    int number;
    number = int'(header[24:9]);
    if (int'(header[59:58]) != int'(FRAME_NOTICE) || payload[0][7:0] != 8'(NOTICE_END) || !notice_to_lose.exists(number))
      return 0;
    notice_to_lose.delete(number);
    $display("%0t: host receiver loses the end notice of batch %0d", $time, number);
    return 1;
  endfunction

  // egress held off while two batches are sealed, then a tx reset
  task automatic hold_egress();
    fault_start.push_back($realtime);
    fault_end.push_back(1.0e30);
    hold_fault = fault_start.size() - 1;
    fault_done = 0;
    fault_request = "egress_hold";
    while (!fault_done) idle_step();
  endtask

  task automatic reset_waiting_batches();
    real started;
    started = $realtime;
    while ($realtime - started < 20.0e6) idle_step();
    check(in_flight.size() == 2, $sformatf("%0d batches in flight at the tx reset, expected 2 waiting", in_flight.size()));
    foreach (in_flight[i])
      check(!held_words.exists(in_flight[i]) || held_words[in_flight[i]].size() == 0,
            $sformatf("batch %0d left while the egress was held", in_flight[i]));
    fault_done = 0;
    fault_request = "tx_waiting";
    while (!fault_done) idle_step();
  endtask

  // tx reset at a chosen block word of the batch, for end notices waiting in
  // the egress FIFO or a batch still followed, so the CONTROL write starts
  // early and spi_cs_n rises once the host holds `words` block words
  task automatic reset_at_notices(input int number, input int words);
    logic [7:0]  status;
    logic [31:0] ignored;
    bit          written;
    spi_hold = 1;
    written = 0;
    fork
      begin
        spi_transfer(8'h00, REG_CONTROL, CONTROL_RESET | 32'h2, status, ignored);
        check(status == 8'hA5, $sformatf("SPI write of CONTROL tx_reset: status %02h", status));
        written = 1;
      end
    join_none
    while (!closed.exists(number) && !(held_words.exists(number) && held_words[number].size() >= words)) #20000;
    check(!closed.exists(number), $sformatf("batch %0d closed before the tx reset", number));
    $display("%0t: tx reset with %0d block words of batch %0d received", $time,
             closed.exists(number) ? -1 : held_words[number].size(), number);
    fault_start.push_back($realtime);
    fault_end.push_back(1.0e30);
    bad_frames_allowed = 1;
    spi_hold = 0;
    wait (written);
    spi_write(REG_CONTROL, CONTROL_RESET, "CONTROL release");
    while (!host_trained) #100000;
    #2000000;
    bad_frames_allowed = 0;
    fault_end[$] = $realtime;
  endtask

  // notice confirmations, from link_tx's notice_sent to batch control

  // a CONTROL write holds a domain in reset for the 400 ns of spi_cs_n high
  // and the whole releasing transfer
  localparam real TX_RESET_NS = 400.0 + 64.0 * 160.0 + 80.0;

  initial void'($value$plusargs("confirm_delay_ns=%f", confirm_delay_ns));

  // a notice for a closed batch must lie one or two behind the oldest open one
  function automatic void repeat_notice(input int number, input int kind, input int reason);
    int oldest, behind;
    oldest = in_flight.size() > 0 ? in_flight[0] : next_link;
    behind = (oldest - number + 65536) % 65536;
    repeat_notices++;
    if (kind == int'(NOTICE_ABORT)) repeat_aborts[number] = repeat_aborts.exists(number) ? repeat_aborts[number] + 1 : 1;
    $display("%0t: %s notice (reason %0d) for closed batch %0d, %0d behind the oldest open batch %0d, ignored",
             $time, kind == int'(NOTICE_ABORT) ? "abort" : kind == int'(NOTICE_DROP) ? "drop" : "end", reason, number, behind, oldest);
    check(behind inside {[1:2]}, $sformatf("notice for closed batch %0d, %0d behind the oldest open batch %0d", number, behind, oldest));
  endfunction

`ifndef GATE_LEVEL
  always @(posedge dut.tx_sclk)
    if (dut.notice_sent) notice_out_ps[int'(dut.notice_sequence)] = $realtime;

  always @(posedge dut.core_clk)
    if (dut.notice_sent_core) begin
      notice_confirmed_ps[int'(dut.notice_sequence_core)] = $realtime;
      if (tx_reset_forced && int'(dut.notice_sequence_core) == unconfirmed_target) late_confirms++;
    end

  // records between head and issue have their last notice in the egress FIFO
  always @(posedge dut.core_clk)
    if (!dut.core_rst) begin
      int unconfirmed;
      unconfirmed = int'(4'(dut.core.control.issue - dut.core.control.head));
      if (unconfirmed > unconfirmed_most) unconfirmed_most = unconfirmed;
      if (unconfirmed >= 2 && dut.core.control.job_valid) notice_due_cycles++;
    end

  // +confirm_delay_ns holds the request of the notice crossing at its old
  // value on the core side, as a slower synchronizer would. The hold ends
  // early when the crossing is reset, since a forced request would then
  // deliver a confirmation that the reset has cleared.
  always @(dut.notice_crossing.request)
    if (confirm_delay_ns > 0.0 && !dut.notice_crossing.source_rst) begin
      real held_from;
      int  interval;
      held_from = $realtime;
      interval = -1;
      if (stall_armed) begin
        fault_start.push_back(held_from);
        fault_end.push_back(1.0e30);
        interval = fault_start.size() - 1;
      end
      if (dut.notice_crossing.request) force dut.notice_crossing.request_sync = 1'b0;
      else force dut.notice_crossing.request_sync = 1'b1;
      while ($realtime - held_from < confirm_delay_ns * 1000.0 && !dut.notice_crossing.destination_rst) #1000;
      release dut.notice_crossing.request_sync;
      if (interval >= 0) fault_end[interval] = $realtime;
      confirm_holds++;
    end

  // the tx reset is placed by the testbench, by a force on the CONTROL bit's
  // output, in the time step in which the host takes the end notice. A
  // CONTROL write cannot land there, because the confirmation reaches batch
  // control less than 13 ns after the notice reaches the host.
  initial begin
    int  number;
    bit  sent, confirmed;
    wait (unconfirmed_target >= 0 && unconfirmed_accepted);
    number = unconfirmed_target;
    sent = notice_out_ps.exists(number);
    confirmed = sent && notice_confirmed_ps.exists(number) && notice_confirmed_ps[number] >= notice_out_ps[number]
                || dut.notice_sent_core && int'(dut.notice_sequence_core) == number;
    $display("%0t: end notice of batch %0d taken by the host %.0f ns after link_tx sent it, confirmation %s",
             $time, number, sent ? ($realtime - notice_out_ps[number]) / 1000.0 : -1.0,
             !confirmed ? "not yet at the core"
             : notice_confirmed_ps.exists(number) ? $sformatf("at the core %.0f ns earlier", ($realtime - notice_confirmed_ps[number]) / 1000.0)
             : "at the core in this cycle");
    check(sent && !confirmed, $sformatf("tx reset missed its window: end notice of batch %0d %s", number,
                                        sent ? "already confirmed at the core" : "never sent by link_tx"));
    force dut.tx_soft_reset = 1'b1;
    tx_reset_forced = 1;
    #1;
    check(dut.tx_rst && dut.notice_crossing.destination_rst,
          "tx reset forced, but tx_rst or the crossing's reset did not follow in the same time step");
    #(TX_RESET_NS * 1000.0);
    watch_release("tx");
    release dut.tx_soft_reset;
    wait (released);
    tx_reset_forced = 0;
    first_cycle_access("tx");
    unconfirmed_done = 1;
  end
`endif

  // the host waits for the reset and its retraining, then for the repeat
  task automatic reset_unconfirmed(input int number);
`ifdef GATE_LEVEL
    fatal_miss($sformatf("tx_reset_unconfirmed of batch %0d forces design signals, which the netlist does not have", number));
`else
    real started;
    unconfirmed_target = number;
    while (!unconfirmed_done) idle_step();
    while (!host_trained) idle_step();
    $display("%0t: egress retrained after the tx reset at the end notice of batch %0d", $time, number);
    started = $realtime;
    while (!repeat_aborts.exists(number) && $realtime - started < 50.0e6) idle_step();
    check(late_confirms == 0, $sformatf("%0d confirmations of batch %0d reached the core during the tx reset", late_confirms, number));
    check(repeat_aborts.exists(number) && repeat_aborts[number] == 1,
          $sformatf("%0d abort notices of batch %0d after the tx reset, expected 1", repeat_aborts.exists(number) ? repeat_aborts[number] : 0, number));
`endif
  endtask

  function automatic void notice_report();
`ifndef GATE_LEVEL
    $display("notices: at most %0d unconfirmed, %0d cycles with a job due at two, %0d confirmations held, %0d repeats ignored, at most %0d batches open at the host",
             unconfirmed_most, notice_due_cycles, confirm_holds, repeat_notices, open_most);
    // only a host that keeps to two open batches is owed the bound
    if (stall_armed) begin
      check(unconfirmed_most <= 2, $sformatf("%0d notices unconfirmed at once, at most 2 allowed", unconfirmed_most));
      check(confirm_holds > 0, "confirm_stall without a confirmation held (+confirm_delay_ns)");
      check(notice_due_cycles > 0, "no notice job was due while two notices were unconfirmed");
    end
`else
    if (stall_armed) fatal_miss("confirm_stall holds the notice crossing, which the netlist does not have");
`endif
  endfunction

  // two bits of one staging word, after the egress has begun on the batch
  // and before it reads the word

  localparam logic [63:0] UPSET_MASK = 64'h0000_1000_0000_0080;

  // the flat netlist has no staging bank arrays to upset
`ifndef GATE_LEVEL
  for (genvar b = 0; b < 16; b++) begin : staging_upsets
    always @(upset_go)
      if (upset_bank == b) begin
        if (dut.core.staging.bank[b].staging_bank.half0_data[upset_bank_word] == upset_original) begin
          dut.core.staging.bank[b].staging_bank.half0_data[upset_bank_word] = upset_original ^ UPSET_MASK;
          upset_half = 0;
        end else if (dut.core.staging.bank[b].staging_bank.half1_data[upset_bank_word] == upset_original) begin
          dut.core.staging.bank[b].staging_bank.half1_data[upset_bank_word] = upset_original ^ UPSET_MASK;
          upset_half = 1;
        end
      end
  end
`endif

  task automatic staging_upset(input int number, input int word);
    outcome      want;
    int          index, base, size;
    logic [12:0] w;
    while (!first_block.exists(number) && !closed.exists(number)) #50000;
    want = null;
    foreach (expected[i])
      if (link_of.exists(expected[i].number) && link_of[expected[i].number] == number) want = expected[i];
    if (want == null || want.kind != "end") begin
      fatal_miss($sformatf("staging upset in batch %0d, which has no expected end", number));
      return;
    end

    // the block that holds staging word `word`, and the word's place in the record
    index = 0;
    base = 0;
    upset_original = '0;
    while (index < want.words.size()) begin
      size = (int'(want.words[index][36:20]) + 7) / 8;
      if (word >= base && word < base + size) begin
        upset_partition = int'(want.words[index][7:0]);
        upset_original = want.words[index + 1 + word - base] ^ UPSET_MASK;
      end
      index += 1 + size;
      base += size;
    end
    w = 13'(word);
    upset_word = word;
    upset_bank = int'(w[3:0] ^ {w[6:4], w[7]} ^ {w[9:8], w[11:10]} ^ {3'b000, w[12]});
    upset_bank_word = int'(w[12:4]);
    upset_half = -1;
    ->upset_go;
    #1000;
    check(upset_half >= 0, $sformatf("staging word %0d (bank %0d word %0d) of batch %0d not found unread in either half",
                                     word, upset_bank, upset_bank_word, number));
    if (upset_half >= 0) upsets++;
    $display("%0t: staging word %0d of half %0d (bank %0d word %0d, partition %0d) upset by %016h",
             $time, word, upset_half, upset_bank, upset_bank_word, upset_partition, UPSET_MASK);
  endtask

  // ports while a domain is in reset and in the first cycle after it

  real rx_rise_ps = -1.0;
  real core_rise_ps = -1.0;
  real tx_rise_ps = -1.0;
  real tx_fall_ps = -1.0;
  real rx_fall_ps = -1.0;
  int  tx_port_moves = 0;
  bit  tx_lock_pending = 0;
  bit  rx_train_pending = 0;
  bit  frozen_valid = 0;
  int  frozen_grant = 0;

  // a 64-word burst and 7 words through the transmitter, gearing and host sampler
  localparam real TX_FIRST_BURST_NS = 72.0 * 4.0 * BIT_PS / 1000.0;
  localparam real RX_TRAIN_US       = 150.0;

  always @(posedge dut.rx_rst) rx_rise_ps = $realtime;
  always @(posedge dut.core_rst) core_rise_ps = $realtime;

  always @(posedge dut.tx_rst) begin
    tx_rise_ps = $realtime;
    tx_port_moves = 0;
  end

  always @(tx_clk_p, tx_data_p)
    if (dut.tx_rst && tx_rise_ps >= 0.0 && $realtime - tx_rise_ps > 200000.0 && (tx_clk_p !== 1'b0 || tx_data_p !== '0))
      tx_port_moves++;

  always @(negedge dut.tx_rst)
    if (card_seen) begin
      tx_fall_ps = $realtime;
      check(tx_port_moves == 0, $sformatf("egress pins moved %0d times while the tx domain was in reset", tx_port_moves));
      tx_lock_pending = 1;
    end

  // the first training burst after the reset locks the host receiver
  always @(posedge host_locked)
    if (tx_lock_pending) begin
      real taken;
      tx_lock_pending = 0;
      taken = ($realtime - tx_fall_ps) / 1000.0;
      $display("%0t: tx reset ended, host receiver locked %.0f ns later", $time, taken);
      check(taken <= TX_FIRST_BURST_NS, $sformatf("host receiver locked %.0f ns after the tx reset, bound %.0f ns", taken, TX_FIRST_BURST_NS));
    end

  // training runs on through the rx reset, so the link trains in one eye scan
  always @(negedge dut.rx_rst)
    if (card_seen) begin
      rx_fall_ps = $realtime;
      rx_train_pending = 1;
    end

  always @(posedge card_trained)
    if (rx_train_pending) begin
      real taken;
      rx_train_pending = 0;
      taken = ($realtime - rx_fall_ps) / 1.0e6;
      $display("%0t: rx reset ended, card trained %.1f us later", $time, taken);
      check(taken <= RX_TRAIN_US, $sformatf("card trained %.1f us after the rx reset, bound %.0f us", taken, RX_TRAIN_US));
    end

  // no credit while the rx or core domain is in reset, and only idle frames
  // from a core in reset, except in headers sent before the reset reached
  // the transmitter, which the first 1 us covers
  function automatic void reset_port_watch(input int grant, input int kind);
    bit    rx_held, core_held;
    string domain;
    rx_held = dut.rx_rst && rx_rise_ps >= 0.0 && $realtime - rx_rise_ps > 1.0e6;
    core_held = dut.core_rst && core_rise_ps >= 0.0 && $realtime - core_rise_ps > 1.0e6;
    if (!rx_held && !core_held) begin
      frozen_valid = 0;
      return;
    end
    if (!frozen_valid) begin
      frozen_valid = 1;
      frozen_grant = grant;
    end
    domain = core_held ? "core" : "rx";
    check(grant == frozen_grant, $sformatf("ingress grant moved from %0d to %0d while the %s domain was in reset",
                                           frozen_grant, grant, domain));
    if (core_held) check(kind == int'(FRAME_IDLE), $sformatf("frame of type %0d while the core was in reset", kind));
  endfunction

  // core resets as written at the SPI pins
  logic [63:0] pin_mosi = '0;
  logic [63:0] pin_miso = '0;
  int          pin_edges = 0;
  bit          pin_core_reset = 0;

  always @(negedge spi_cs_n) pin_edges = 0;

  always @(posedge spi_sck)
    if (!spi_cs_n) begin
      pin_mosi = {pin_mosi[62:0], spi_mosi};
      pin_miso = {pin_miso[62:0], spi_miso};
      pin_edges++;
    end

  always @(posedge spi_cs_n)
    if (pin_edges == 64 && pin_mosi[63:56] == 8'h00 && pin_mosi[55:40] == REG_CONTROL && pin_miso[39:32] == 8'hA5) begin
      if (pin_mosi[2] && !pin_core_reset) epoch_start();
      pin_core_reset = pin_mosi[2];
    end

  // The epochs of the good card headers from one core reset to the next must
  // read E, then E + 1. Headers sent before the reset reached the transmitter
  // still carry E.
  int epoch_resets = 0;
  int epoch_trail [$];
  bit epoch_open = 0;

  function automatic void epoch_close();
    string trail;
    if (!epoch_open) return;
    epoch_open = 0;
    trail = "";
    foreach (epoch_trail[i]) trail = {trail, i > 0 ? ", " : "", $sformatf("%0d", epoch_trail[i])};
    $display("%0t: card epoch went %s across core reset %0d", $time, trail, epoch_resets);
    check(epoch_trail.size() == 2 && epoch_trail[1] == (epoch_trail[0] + 1) % 16,
          $sformatf("card epoch went %s across core reset %0d", trail, epoch_resets));
  endfunction

  function automatic void epoch_start();
    epoch_close();
    epoch_resets++;
    epoch_open = card_seen;
    epoch_trail = {host_epoch};
  endfunction

  function automatic void epoch_follow(input int epoch);
    if (epoch_open && epoch != epoch_trail[$]) epoch_trail.push_back(epoch);
  endfunction

  // a read of a register of the domain is answered not ready
  task automatic in_reset_access(input string domain);
    logic [7:0]  status;
    logic [31:0] value;
    logic [15:0] address;
    if (domain == "tx") return;
    address = domain == "rx" ? 16'h0400 : 16'h0100;
    spi_transfer(8'h80, address, '0, status, value);
    check(status == 8'hA0 && value == '0, $sformatf("read of %04h during the %s reset: status %02h, data %08h", address, domain, status, value));
  endtask

  // a transfer that starts while the reg domain is in reset is not served
  task automatic reg_reset_not_ready();
    logic [7:0]  status;
    logic [31:0] value;
    spi_write(REG_SCRATCH, 32'h0000_5A5A, "SCRATCH before the second reg reset");
    spi_write(REG_CONTROL, CONTROL_RESET | 32'h8, "CONTROL reg_reset");
    check(dut.reg_rst, "reg domain out of reset when the next transfer starts");
    spi_transfer(8'h00, REG_SCRATCH, 32'h1234_5678, status, value);
    check(status == 8'h00, $sformatf("write in the reg reset answered with status %02h", status));
    spi_read(REG_SCRATCH, value, "SCRATCH after the write in reset");
    check(value == '0, $sformatf("SCRATCH reads %08h after a write during the reg reset", value));
  endtask

  // egress lane skew and wander

  task automatic egress_skew_setup();
    void'($value$plusargs("egress_skew_ps=%d", egress_skew_ps));
    void'($value$plusargs("egress_wander_ps=%f", egress_wander_ps));
    // the host receiver has no tap per lane, so the part of a delay below one
    // bit and the wander stay within a fifth of a bit of the eye centre
    if (egress_wander_ps > 0.2 * BIT_PS) fatal_miss($sformatf("egress wander %.0f ps above a fifth of a bit", egress_wander_ps));
    if (egress_skew_ps == 0 && egress_wander_ps == 0.0) return;
    foreach (egress_delay_ps[lane]) begin
      egress_delay_ps[lane] = BIT_PS * real'(1 + $urandom_range(egress_skew_ps / int'(BIT_PS)))
                              + real'($urandom_range(int'(0.4 * BIT_PS))) - 0.2 * BIT_PS;
      if (egress_delay_ps[lane] > egress_delay_max_ps) egress_delay_max_ps = egress_delay_ps[lane];
    end
  endtask

  always @(tx_data_p)
    if (egress_delay_max_ps > 0.0) begin
      tx_change_ps.push_back($realtime);
      tx_change_lanes.push_back(tx_data_p);
      while (tx_change_ps.size() > 2 && tx_change_ps[1] < $realtime - egress_delay_max_ps - egress_wander_ps - 2.0 * BIT_PS) begin
        void'(tx_change_ps.pop_front());
        void'(tx_change_lanes.pop_front());
      end
    end

  function automatic logic [15:0] egress_lanes(input real now);
    logic [15:0] lanes;
    real         at;
    int          i;
    if (egress_delay_max_ps == 0.0) return tx_data_p;
    lanes = '0;
    for (int lane = 0; lane < 16; lane++) begin
      at = now - egress_delay_ps[lane] - egress_wander_ps * $sin(2.0 * 3.14159265358979 * now / (wander_us * 1.0e6) + real'(lane));
      i = tx_change_ps.size() - 1;
      while (i > 0 && tx_change_ps[i] > at) i--;
      if (i >= 0 && tx_change_ps[i] <= at) lanes[lane] = tx_change_lanes[i][lane];
    end
    return lanes;
  endfunction

  // closing reads of the failure and staging reports

  task automatic recovery_reads();
    logic [31:0] value, level, word0, word1;
    bit          failure_logged, upset_logged;
    if (detections == 0 && upsets == 0) return;
    spi_read(16'h013C, value, "link failures");
    check(value == 32'(detections), $sformatf("link failure counter %0d, expected %0d", value, detections));
    if (upsets > 0) begin
      spi_read(16'h0134, value, "uncorrectable staging errors");
      check(value == 32'(upsets), $sformatf("uncorrectable error counter %0d, expected %0d", value, upsets));
      spi_read(16'h0130, value, "corrected staging errors");
      check(value == '0, $sformatf("corrected error counter %0d, expected 0", value));
    end
    spi_read(16'h0014, value, "IRQ_STATUS");
    check(value[5] == (detections > 0) && value[4] == (upsets > 0),
          $sformatf("IRQ_STATUS %08h, link failure bit expected %0b, uncorrectable bit %0b", value, detections > 0, upsets > 0));
    if (detections > 0) begin
      spi_read(REG_STATUS, value, "STATUS");
      check(value[8] == 1'b0 && int'(value[10:9]) == failure_cause,
            $sformatf("STATUS %08h after retraining, failure cause expected %0d", value, failure_cause));
    end

    // the log keeps its oldest entries, so the events of the fault are near its head
    spi_read(16'h0200, level, "LOG_LEVEL");
    failure_logged = detections == 0;
    upset_logged = upsets == 0;
    for (int i = 0; i < int'(level[9:0]) && i < 12 && !(failure_logged && upset_logged); i++) begin
      spi_read(16'h0204, word0, "LOG_WORD0");
      spi_read(16'h0208, word1, "LOG_WORD1");
      $display("log entry %0d: kind %0d, detail %0d, argument %08h", i, word0[7:0], word0[15:8], word1);
      if (word0[7:0] == 8'd7 && int'(word0[15:8]) == failure_cause) failure_logged = 1;
      if (word0[7:0] == 8'd6 && int'(word0[15:8]) == upset_partition && word1 == 32'(upset_half * 8192 + upset_word)) upset_logged = 1;
    end
    check(failure_logged, $sformatf("no link failure of cause %0d among the first log entries", failure_cause));
    check(upset_logged, $sformatf("no uncorrectable error of partition %0d, half %0d, word %0d among the first log entries",
                                                   upset_partition, upset_half, upset_word));
  endtask

  // the work gate keeps part of the window back while no batch header has
  // been read, so the credit at rest is compared with its value before the
  // first batch
  int rest_credit = -1;

  task automatic settle_credit();
    real started;
    while (!card_trained) idle_step();
    started = $realtime;
    while ($realtime - started < 3.0e6) idle_step();
    rest_credit = count_diff(grant_seen, host_sent);
    $display("%0t: %0d units of ingress credit at rest", $time, rest_credit);
  endtask

  function automatic void credit_at_rest();
    if (rest_credit < 0) return;
    check(count_diff(grant_seen, host_sent) == rest_credit,
          $sformatf("host holds %0d units of ingress credit at rest, %0d before the first batch", count_diff(grant_seen, host_sent), rest_credit));
  endfunction

`include "tb_data.svh"
`include "tb_regs.svh"

  // run

  initial begin
    real     limit_ps;
    longint  batch_words;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR given");
    case_name = case_dir;
    for (int i = case_dir.len() - 1; i >= 0; i--)
      if (case_dir[i] == "/") begin
        case_name = case_dir.substr(i + 1, case_dir.len() - 1);
        break;
      end
    void'($value$plusargs("ppm=%f", host_ppm));
    void'($value$plusargs("wander_ppm=%f", wander_ppm));
    void'($value$plusargs("skew_ps=%d", skew_spread_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("frame_words=%d", frame_words));
    if (frame_words < 2 || frame_words > FRAME_PAYLOAD_WORDS || frame_words % 2 != 0)
      $fatal(1, "+frame_words=%0d: the host's data frames carry an even 2 to %0d payload words", frame_words, FRAME_PAYLOAD_WORDS);
    void'($value$plusargs("lane=%d", fault_lane));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    // the latency limit can be tightened for a run, never raised
    void'($value$plusargs("latency_ns=%f", latency_limit_ns));
    if (latency_limit_ns > 2000.0) fatal_miss($sformatf("latency limit %.0f ns above the 2 us of the specification", latency_limit_ns));
    trace_frames = $test$plusargs("trace");
    if ($test$plusargs("progress"))
      fork
        forever begin
          #10000000;
          $display("%0t: words %0d, card trained %0b, host trained %0b, records %0d, in flight %0d, credit %0d",
                   $time, next_word, card_trained, host_trained, received.size(), in_flight.size(), count_diff(grant_seen, host_sent));
        end
      join_none
    void'($urandom(seed));

    skew_max_ps = 0;
    foreach (skew_ps[lane]) begin
      skew_ps[lane] = $urandom_range(skew_spread_ps);
      if (skew_ps[lane] > skew_max_ps) skew_max_ps = skew_ps[lane];
    end
    egress_skew_setup();

    read_ingress({case_dir, "/ingress.txt"});
    read_expect({case_dir, "/expect.txt"});
    if (batches.size() == 0) fatal_miss("no batch in ingress.txt");
    if (expected.size() == 0) fatal_miss("no record in expect.txt");

    batch_words = 0;
    foreach (batches[i]) batch_words += longint'(batches[i].words.size());
    if (timeout_us == 0.0) begin
      timeout_us = 400.0 + 0.05 * real'(batch_words) + 5.0 * real'(batches.size());
      foreach (batches[i]) foreach (batches[i].fault_kind[j]) timeout_us += 400.0;
    end
    limit_ps = timeout_us * 1.0e6;
    $display("case %s: %0d batches, %0d words, %0d records expected, ppm %.1f, wander %.1f, lane skew up to %0d ps, frames up to %0d words, stall %0d%%",
             case_name, batches.size(), batch_words, expected.size(), host_ppm, wander_ppm, skew_max_ps, frame_words, stall_percent);

    fork
      begin
        #(limit_ps);
        fatal_miss($sformatf("time-out after %.0f us: %0d of %0d records received, %0d batches in flight",
                             timeout_us, received.size(), expected.size(), in_flight.size()));
        finish_case();
      end
    join_none

    #1000000;
    if (misses != 0) finish_case();
    board_rst_n = 1'b1;
    start_ps = $realtime;
    host_running = 1;

    // the host keeps framing while the board controller reads the registers
    fork
      begin
        foreach (batches[i]) foreach (batches[i].fault_kind[j])
          if (batches[i].fault_kind[j] != "crc" && rest_credit < 0) settle_credit();
        foreach (batches[i]) send_batch(batches[i]);
        batches_sent = 1;
        forever idle_step();
      end
    join_none

    wait (batches_sent && received.size() >= expected.size());
    #10000000;
    closing_reads();
    finish_case();
  end

`include "tb_link.svh"

endmodule
