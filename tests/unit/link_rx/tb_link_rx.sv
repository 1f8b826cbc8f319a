// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
module tb_link_rx;
  import c2r_pkg::*;

  `include "check.svh"

  logic        clk;
  logic        rst;
  logic [3:0]  card_epoch;
  logic [15:0] rx_next_start;
  logic [63:0] raw_word;
  logic [15:0] align_word;

  // the delay lines are not modelled, every tap sees the same clean bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] delay_load_n, delay_move;
  logic        good_toggle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] fifo_space;
  logic        fifo_write;
  logic [63:0] fifo_data;
  logic [4:0]  fifo_tags;
  logic        fifo_commit, fifo_rollback, fifo_marker;
  logic [23:0] fifo_marker_data;
  logic        far_update;
  logic [3:0]  far_epoch;
  logic [8:0]  far_grant, far_sent, far_received;
  logic        far_trained;
  logic [1:0]  far_format;
  logic        aligned, trained;
  logic        frame_good, frame_bad, frame_lost, overflow, header_error, lane_failed;

  initial clk = 1'b0;
  always #5 clk = !clk;

  link_rx dut (
    .clk, .rst, .card_epoch, .rx_next_start,
    .raw_word, .delay_load_n, .delay_move, .align_word,
    .fifo_space, .fifo_write, .fifo_data, .fifo_tags, .fifo_commit, .fifo_rollback,
    .fifo_marker, .fifo_marker_data,
    .far_update, .far_epoch, .far_grant, .far_sent, .far_received, .far_trained, .far_format,
    .aligned, .trained, .frame_good, .frame_bad, .frame_lost, .overflow, .header_error,
    .lane_failed, .good_toggle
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

  function automatic logic [6:0] units_of(input int length);
    return 7'((length + 31) / 32);
  endfunction

  // host transmitter state
  logic [8:0]  host_sent;
  logic [3:0]  host_epoch;
  logic [8:0]  host_grant;
  logic [63:0] line [$];
  bit          training;

  function automatic logic [63:0] make_header(input logic [1:0] kind, input bit first, input bit last,
                                              input logic [6:0] length, input logic [15:0] sequence_number);
    frame_header_t header;
    header = '0;
    header.magic = FRAME_MAGIC;
    header.kind = kind;
    header.image_format = 2'd1;
    header.first = first;
    header.last = last;
    header.length = length;
    header.epoch = host_epoch;
    header.grant = host_grant;
    header.sent = host_sent;
    header.sequence_number = sequence_number;
    header.trained = 1'b1;
    header.check = reference_crc8(header);
    return header;
  endfunction

  // one frame on the line; corrupt flips bit 5 of the first payload word after the CRC
  task automatic send_frame(input logic [1:0] kind, input bit first, input bit last,
                            input logic [15:0] sequence_number, ref logic [63:0] payload [$],
                            input bit corrupt = 1'b0);
    logic [63:0] words [$];
    logic [31:0] crc;
    words.push_back(make_header(kind, first, last, 7'(payload.size()), sequence_number));
    foreach (payload[n]) words.push_back(payload[n]);
    crc = reference_crc32(words);
    if (corrupt) begin
      int target;
      target = payload.size() != 0 ? 1 : 0;
      words[target][5] = !words[target][5];
    end
    foreach (words[n]) line.push_back(words[n]);
    line.push_back({~crc, crc});
    if (kind == FRAME_DATA) host_sent += 9'(units_of(payload.size()));
  endtask

  // a frame that never reaches the card still counts as sent
  task automatic lose_frame(input int length);
    host_sent += 9'(units_of(length));
  endtask

  // a frame whose header fails its CRC-8 never starts, so the receiver later counts it lost
  task automatic break_header(input int length);
    int at;
    at = line.size() - length - 2;
    line[at] = line[at] ^ 64'h1;
  endtask

  task automatic send_idle(input logic [15:0] sequence_number);
    logic [63:0] none [$];
    send_frame(FRAME_IDLE, 1'b0, 1'b0, sequence_number, none);
  endtask

  function automatic logic [63:0] payload_word(input logic [15:0] sequence_number, input logic [7:0] frame,
                                               input logic [7:0] n);
    // word 0 stands for a batch header of format 1 with the frame's sequence
    if (n == 8'd0) return {sequence_number, sequence_number, 24'($urandom), 8'd1};
    return {sequence_number, frame, n, $urandom};
  endfunction

  // lanes: word skew and bit offset per lane, ALIGNWD moves the boundary by one bit
  int         lane_skew [16];
  int         lane_offset [16];
  int         lane_slips [16];
  logic [3:0] lane_history [16][$];

  function automatic logic lane_bit(input logic [3:0] lane, input int position);
    int word;
    if (position < 0) return 1'b0;
    word = position / 4;
    if (word >= lane_history[lane].size()) return 1'b0;
    return lane_history[lane][word][position[1:0]];
  endfunction

  int sent_words;

  always @(negedge clk) begin
    logic [63:0] word;
    if (training) word = sent_words % TRAIN_BURST_WORDS == TRAIN_BURST_WORDS - 1 ? TRAIN_MARK : TRAIN_WORD;
    else if (line.size() != 0) word = line.pop_front();
    else word = 64'h0;
    for (int lane = 0; lane < 16; lane++) begin
      lane_history[lane].push_back(word[4*lane +: 4]);
      if (lane_history[lane].size() > 16) void'(lane_history[lane].pop_front());
    end
    sent_words++;

    // one word of latency besides the skew, so a slip never reads ahead of the line
    for (int lane = 0; lane < 16; lane++) begin
      int first_word, position;
      first_word = sent_words - lane_history[lane].size();
      position = 4 * (sent_words - 2 - lane_skew[lane] - first_word) + lane_offset[lane];
      for (int k = 0; k < 4; k++) raw_word[4*lane + k] = lane_bit(4'(lane), position + k);
    end
  end

  // as in the IDDRX2F model, a rising ALIGNWD takes each nibble one bit earlier
  logic [15:0] align_before;

  always @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++)
      if (!rst && align_word[lane] && !align_before[lane]) begin
        lane_offset[lane]--;
        lane_slips[lane]++;
      end
    align_before = rst ? 16'h0 : align_word;
  end

  // ingress fifo model
  typedef struct {
    bit          marker;
    logic [63:0] even;
    logic [63:0] odd;
    logic [4:0]  tags;
  } entry_t;

  entry_t      committed [$];
  entry_t      expected [$];
  logic [63:0] working [$];
  logic [4:0]  working_tags [$];
  int          space_limit;
  int          order_errors;

  always @(negedge clk) begin
    if (rst) begin
      working.delete();
      working_tags.delete();
    end else begin
      if (fifo_rollback) begin
        working.delete();
        working_tags.delete();
      end
      if (fifo_marker) begin
        if (working.size() != 0) order_errors++;
        committed.push_back('{1'b1, 64'h0, {40'h0, fifo_marker_data}, 5'b10000});
      end
      if (fifo_write) begin
        working.push_back(fifo_data);
        working_tags.push_back(fifo_tags);
      end
      if (fifo_commit) begin
        if (working.size() % 2 != 0) order_errors++;
        for (int n = 0; n + 1 < working.size(); n += 2) begin
          if (working_tags[n] != 5'b0) order_errors++;
          committed.push_back('{1'b0, working[n], working[n + 1], working_tags[n + 1]});
        end
        working.delete();
        working_tags.delete();
      end
    end
    fifo_space = 11'(space_limit - working.size());
  end

  // status pulses
  int goods, bads, losts, overflows, header_errors, far_updates;

  always @(negedge clk)
    if (!rst) begin
      goods += int'(frame_good);
      bads += int'(frame_bad);
      losts += int'(frame_lost);
      overflows += int'(overflow);
      header_errors += int'(header_error);
      far_updates += int'(far_update);
    end

  task automatic clear_counts();
    goods = 0;
    bads = 0;
    losts = 0;
    overflows = 0;
    header_errors = 0;
    far_updates = 0;
    order_errors = 0;
    committed.delete();
    expected.delete();
  endtask

  // expected entries of a kept frame, and the units the receiver counts
  int units_kept;

  task automatic expect_frame(ref logic [63:0] payload [$], input bit first, input bit last);
    units_kept += int'(units_of(payload.size()));
    for (int n = 0; n + 1 < payload.size(); n += 2) begin
      logic [4:0] tags;
      tags = '0;
      tags[3] = first && n == 0;
      tags[2] = last && n + 2 == payload.size();
      if (n + 2 == payload.size()) tags[1:0] = 2'(units_of(payload.size()));
      expected.push_back('{1'b0, payload[n], payload[n + 1], tags});
    end
  endtask

  // marker for a batch that is finished, with the number of that batch
  task automatic expect_marker(input logic [15:0] finished, input logic [7:0] reason);
    expected.push_back('{1'b1, 64'h0, {40'h0, reason, finished}, 5'b10000});
  endtask

  task automatic data_frame(input logic [15:0] sequence_number, input logic [7:0] frame, input int length,
                            input bit first, input bit last, input bit kept, input bit corrupt = 1'b0);
    logic [63:0] payload [$];
    for (int n = 0; n < length; n++) payload.push_back(payload_word(sequence_number, frame, 8'(n)));
    send_frame(FRAME_DATA, first, last, sequence_number, payload, corrupt);
    if (kept && !corrupt) expect_frame(payload, first, last);
  endtask

  task automatic drain_line();
    int waited;
    waited = 0;
    while (line.size() != 0 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    repeat (12) @(negedge clk);
  endtask

  // compare the committed fifo contents with the expected entries
  task automatic compare(input string what);
    drain_line();
    check(order_errors == 0, $sformatf("%s: %0d fifo operations out of order", what, order_errors));
    check(committed.size() == expected.size(),
          $sformatf("%s: %0d entries committed, %0d expected", what, committed.size(), expected.size()));
    for (int n = 0; n < committed.size() && n < expected.size(); n++) begin
      entry_t got, want;
      got = committed[n];
      want = expected[n];
      if (want.marker)
        check(got.marker && got.odd[23:0] == want.odd[23:0],
              $sformatf("%s: entry %0d is %s %h, expected marker for batch %0d reason %0d", what, n,
                        got.marker ? "marker" : "pair", got.odd[23:0], want.odd[15:0], want.odd[23:16]));
      else
        check(!got.marker && got.even == want.even && got.odd == want.odd && got.tags == want.tags,
              $sformatf("%s: entry %0d is %s %h %h tags %b, expected pair %h %h tags %b", what, n,
                        got.marker ? "marker" : "pair", got.even, got.odd, got.tags, want.even, want.odd, want.tags));
    end
  endtask

  task automatic expect_counts(input string what, input int good, input int bad, input int lost,
                               input int overflowed, input int errors);
    check(goods == good, $sformatf("%s: %0d good frames, %0d expected", what, goods, good));
    check(bads == bad, $sformatf("%s: %0d bad frames, %0d expected", what, bads, bad));
    check(losts == lost, $sformatf("%s: %0d lost frames, %0d expected", what, losts, lost));
    check(overflows == overflowed, $sformatf("%s: %0d overflows, %0d expected", what, overflows, overflowed));
    check(header_errors == errors, $sformatf("%s: %0d header errors, %0d expected", what, header_errors, errors));
  endtask

  // reset, train with the given skews and offsets, and send one idle frame
  task automatic bring_up(input string what, input logic [15:0] next_start, input bit skewed);
    int waited;
    rst = 1'b1;
    rx_next_start = next_start;
    line.delete();
    training = 1'b1;
    for (int lane = 0; lane < 16; lane++) begin
      lane_skew[lane] = skewed ? int'($urandom_range(2, 0)) : 0;
      lane_offset[lane] = skewed ? int'($urandom_range(3, 0)) : 0;
      lane_slips[lane] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    waited = 0;
    while (!aligned && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    check(aligned, $sformatf("%s: not aligned after 40,000 cycles", what));
    check(!trained, $sformatf("%s: trained before any frame", what));
    for (int lane = 0; lane < 16; lane++) begin
      int start;
      start = lane_offset[lane] + lane_slips[lane];
      check(lane_slips[lane] == start,
            $sformatf("%s: lane %0d slipped %0d bits from offset %0d", what, lane, lane_slips[lane], start));
    end
    check(lane_failed == 1'b0, $sformatf("%s: lane_failed after training", what));
    // finish the burst, so no frame is cut by training
    while (sent_words % TRAIN_BURST_WORDS != 0) @(negedge clk);
    training = 1'b0;
    units_kept = 0;
    clear_counts();
  endtask

  logic [63:0] payload [$];
  logic [15:0] batch;

  initial begin : main
    rst = 1'b1;
    training = 1'b1;
    card_epoch = 4'd3;
    host_epoch = 4'd3;
    host_grant = 9'd17;
    host_sent = 9'd500;
    rx_next_start = 16'd0;
    space_limit = 1024;
    clear_counts();

    begin_case("training with lane skew and bit offsets, deskew and first frame");
    bring_up("skewed", 16'd10, 1'b1);
    send_idle(16'd10);
    compare("first idle");
    expect_counts("first idle", 1, 0, 0, 0, 0);
    check(trained, "not trained after a good idle frame");
    check(far_updates == 1, $sformatf("%0d far updates", far_updates));
    check(far_epoch == 4'd3 && far_grant == 9'd17 && far_sent == 9'd500 && far_trained && far_format == 2'd1 &&
          far_received == 9'd0,
          $sformatf("far fields epoch %0d grant %0d sent %0d trained %b format %0d received %0d", far_epoch,
                    far_grant, far_sent, far_trained, far_format, far_received));
    batch = 16'd10;
    data_frame(batch, 0, 12, 1'b1, 1'b1, 1'b1);
    compare("one-frame batch through the deskew");
    expect_counts("one-frame batch", 2, 0, 0, 0, 0);
    end_case();

    begin_case("frame hunt skips words that are no valid header");
    clear_counts();
    batch = 16'd11;
    line.push_back(64'h0);
    line.push_back(64'hA123_4567_89AB_CDEF);
    line.push_back(64'h0);
    begin
      logic [63:0] word;
      // good CRC-8 but type 3, odd data length, idle with a length
      word = make_header(2'd3, 1'b0, 1'b0, 0, batch);
      line.push_back(word);
      word = make_header(FRAME_DATA, 1'b1, 1'b1, 7, batch);
      line.push_back(word);
      word = make_header(FRAME_IDLE, 1'b0, 1'b0, 4, batch);
      line.push_back(word);
      word = make_header(FRAME_DATA, 1'b1, 1'b1, 8, batch);
      word[7:0] ^= 8'h01;
      line.push_back(word);
    end
    data_frame(batch, 0, 8, 1'b1, 1'b1, 1'b1);
    compare("hunt");
    expect_counts("hunt", 1, 0, 0, 0, 0);
    end_case();

    begin_case("a bad word with the magic right after a check word is an illegal header");
    clear_counts();
    send_idle(16'd12);
    line.push_back(make_header(FRAME_IDLE, 1'b0, 1'b0, 0, 16'd12) ^ 64'h100);
    line.push_back(64'h0);
    send_idle(16'd12);
    compare("illegal header");
    expect_counts("illegal header", 2, 1, 0, 0, 1);
    end_case();

    begin_case("batch of three frames: first, last and unit tags, units received");
    clear_counts();
    batch = 16'd12;
    data_frame(batch, 0, 64, 1'b1, 1'b0, 1'b1);
    data_frame(batch, 1, 34, 1'b0, 1'b0, 1'b1);
    data_frame(batch, 2, 6, 1'b0, 1'b1, 1'b1);
    send_idle(16'd13);
    compare("three frames");
    expect_counts("three frames", 4, 0, 0, 0, 0);
    check(far_received == 9'(units_kept) && far_sent == host_sent,
          $sformatf("far_received %0d far_sent %0d, expected %0d and %0d", far_received, far_sent, units_kept, host_sent));
    end_case();

    begin_case("a bad CRC word rolls the frame back and ends the batch with a marker");
    clear_counts();
    batch = 16'd13;
    data_frame(batch, 0, 64, 1'b1, 1'b0, 1'b1);
    data_frame(batch, 1, 64, 1'b0, 1'b0, 1'b0, 1'b1);
    expect_marker(batch, REASON_FRAME);
    data_frame(batch, 2, 10, 1'b0, 1'b1, 1'b0);
    batch = 16'd14;
    data_frame(batch, 0, 20, 1'b1, 1'b1, 1'b1);
    compare("bad CRC word");
    expect_counts("bad CRC word", 3, 1, 0, 0, 0);
    end_case();

    begin_case("a lost frame in a batch gives a marker ahead of the next frame");
    clear_counts();
    batch = 16'd15;
    data_frame(batch, 0, 64, 1'b1, 1'b0, 1'b1);
    lose_frame(64);
    expect_marker(batch, REASON_FRAME);
    data_frame(batch, 2, 40, 1'b0, 1'b1, 1'b0);
    batch = 16'd16;
    data_frame(batch, 0, 2, 1'b1, 1'b1, 1'b1);
    compare("lost frame");
    expect_counts("lost frame", 3, 0, 1, 0, 0);
    end_case();

    begin_case("a first frame while in a batch ends it with a marker");
    clear_counts();
    batch = 16'd17;
    data_frame(batch, 0, 30, 1'b1, 1'b0, 1'b1);
    expect_marker(batch, REASON_FRAME);
    data_frame(batch + 16'd1, 0, 16, 1'b1, 1'b1, 1'b1);
    compare("first while in a batch");
    expect_counts("first while in a batch", 2, 0, 0, 0, 0);
    end_case();

    begin_case("an idle frame that shows a lost frame ends the batch after its check word");
    clear_counts();
    batch = 16'd19;
    data_frame(batch, 0, 64, 1'b1, 1'b0, 1'b1);
    lose_frame(2);
    send_idle(batch);
    expect_marker(batch, REASON_FRAME);
    data_frame(batch + 16'd1, 0, 4, 1'b1, 1'b1, 1'b1);
    compare("idle shows a loss");
    expect_counts("idle shows a loss", 3, 0, 1, 0, 0);
    end_case();

    begin_case("a data frame without its first frame is discarded with one marker");
    clear_counts();
    batch = 16'd21;
    lose_frame(64);
    data_frame(batch, 1, 64, 1'b0, 1'b0, 1'b0);
    expect_marker(batch, REASON_FRAME);
    data_frame(batch, 2, 8, 1'b0, 1'b1, 1'b0);
    data_frame(batch + 16'd1, 0, 8, 1'b1, 1'b1, 1'b1);
    compare("stray frames");
    expect_counts("stray frames", 3, 0, 1, 0, 0);
    end_case();

    begin_case("idle frames name a later batch: one marker, none for the same or older");
    clear_counts();
    batch = 16'd23;
    send_idle(batch);
    send_idle(batch + 16'd1);
    expect_marker(batch, REASON_FRAME);
    send_idle(batch + 16'd1);
    send_idle(batch);
    data_frame(batch + 16'd1, 0, 6, 1'b1, 1'b1, 1'b1);
    compare("idle markers");
    expect_counts("idle markers", 5, 0, 0, 0, 0);
    end_case();

    begin_case("frames of another epoch are discarded and leave the batch without a marker");
    clear_counts();
    batch = 16'd25;
    data_frame(batch, 0, 64, 1'b1, 1'b0, 1'b1);
    host_epoch = 4'd2;
    data_frame(batch, 1, 64, 1'b0, 1'b1, 1'b0);
    send_idle(batch + 16'd1);
    host_epoch = 4'd3;
    lose_frame(0);
    expect_marker(batch, REASON_FRAME);
    data_frame(batch, 2, 8, 1'b0, 1'b1, 1'b0);
    compare("other epoch");
    expect_counts("other epoch", 4, 0, 1, 0, 0);
    check(far_updates == 2 && far_epoch == 4'd3,
          $sformatf("%0d far updates for 2 frames of the card epoch, far epoch %0d", far_updates, far_epoch));
    end_case();

    begin_case("a frame without room in the fifo is refused and ends the batch");
    clear_counts();
    batch = 16'd26;
    data_frame(batch, 0, 64, 1'b1, 1'b0, 1'b1);
    drain_line();
    space_limit = 64 + 5;
    data_frame(batch, 1, 64, 1'b0, 1'b0, 1'b0);
    expect_marker(batch, REASON_FRAME);
    drain_line();
    space_limit = 1024;
    data_frame(batch + 16'd1, 0, 58, 1'b1, 1'b1, 1'b1);
    compare("no room");
    check(overflows == 1, $sformatf("%0d overflows", overflows));
    end_case();

    begin_case("a new host epoch restarts the sent count without a loss");
    clear_counts();
    card_epoch = 4'd4;
    host_epoch = 4'd4;
    host_sent = 9'd0;
    units_kept = 0;
    data_frame(16'd0, 0, 64, 1'b1, 1'b0, 1'b1);
    data_frame(16'd0, 1, 2, 1'b0, 1'b1, 1'b1);
    send_idle(16'd1);
    compare("new epoch");
    expect_counts("new epoch", 3, 0, 0, 0, 0);
    check(far_epoch == 4'd4 && far_received == 9'd3 && far_sent == 9'd3 && units_kept == 3,
          $sformatf("far epoch %0d received %0d sent %0d", far_epoch, far_received, far_sent));
    end_case();

    begin_case("three bad frames in a row set lane_failed");
    clear_counts();
    for (int n = 0; n < 2; n++) begin
      data_frame(16'd1, 8'(n), 4, 1'b1, 1'b1, 1'b0, 1'b1);
      line.push_back(64'h0);
    end
    drain_line();
    check(!lane_failed, "lane_failed after two bad frames");
    data_frame(16'd1, 2, 4, 1'b1, 1'b1, 1'b0, 1'b1);
    drain_line();
    check(lane_failed, "lane_failed low after three bad frames");
    check(bads == 3, $sformatf("%0d bad frames", bads));
    end_case();

    begin_case("reset in mid-frame: nothing committed, rx_next from rx_next_start");
    clear_counts();
    data_frame(16'd1, 0, 64, 1'b1, 1'b1, 1'b0);
    repeat (30) @(negedge clk);
    check(committed.size() == 0 && working.size() != 0, "frame cut by reset not in progress");
    bring_up("reset", 16'd40, 1'b1);
    host_sent = 9'd100;
    send_idle(16'd40);
    send_idle(16'd42);
    expect_marker(16'd41, REASON_FRAME);
    data_frame(16'd42, 0, 2, 1'b1, 1'b1, 1'b1);
    compare("after reset");
    expect_counts("after reset", 3, 0, 0, 0, 0);
    end_case();

    begin_case("idle frames in a batch: one without a loss keeps it, one after a broken header ends it");
    clear_counts();
    batch = 16'd43;
    data_frame(batch, 0, 64, 1'b1, 1'b0, 1'b1);
    send_idle(batch);
    data_frame(batch, 1, 40, 1'b0, 1'b0, 1'b1);
    data_frame(batch, 2, 64, 1'b0, 1'b1, 1'b0);
    break_header(64);
    // the broken header follows a check word, so it is also an illegal header, and the
    // host has sent the batch whole, so its idle frame names the next batch
    send_idle(batch + 16'd1);
    expect_marker(batch, REASON_FRAME);
    data_frame(batch + 16'd1, 0, 8, 1'b1, 1'b1, 1'b1);
    compare("idle in a batch");
    expect_counts("idle in a batch", 5, 1, 1, 0, 1);
    check(!lane_failed, "lane_failed after one broken header");
    end_case();

    begin_case("an idle frame that shows a loss outside a batch gives only the marker for its number minus one");
    clear_counts();
    batch = 16'd45;
    lose_frame(8);
    send_idle(batch + 16'd1);
    expect_marker(batch, REASON_FRAME);
    data_frame(batch + 16'd1, 0, 8, 1'b1, 1'b1, 1'b1);
    compare("loss outside a batch");
    expect_counts("loss outside a batch", 2, 0, 1, 0, 0);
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
