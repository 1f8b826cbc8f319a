// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
// lint does not follow reads of class members
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
module tb_egress;
  import c2r_pkg::*;

  `include "check.svh"

  localparam int READ_LATENCY = 5;
  localparam int SWEEP_CYCLES = 512;

  logic         clk;
  logic         rst;

  // parser and cursor engine side
  logic         batch_begin;
  logic [15:0]  batch_begin_sequence;
  logic         batch_grant, batch_half;
  logic         batch_end;
  logic         batch_drop;
  logic [15:0]  batch_drop_sequence;
  logic [7:0]   batch_drop_reason;
  logic         batch_drop_ready;
  logic         bases_valid, oversize;
  logic         crossbar_idle;
  logic         chunk_taken;
  logic         chunk_reach, chunk_reach_half;
  logic [8:0]   chunk_reach_word;
  logic         followable;
  logic [16:0]  watermark;
  logic         rows_landed;
  logic [LANES-1:0] table_write;
  logic [7:0]   table_partition [LANES];
  block_entry_t table_entry [LANES];

  // staging side
  logic         sweep_start, sweep_half, sweep_busy;
  logic [8:0]   sweep_top;
  bank_read_t   bank_read [BANKS];
  bank_data_t   bank_data [BANKS];

  // between the two units
  logic         filling, filling_half;
  logic         job_valid, job_drain, job_half;
  logic [15:0]  job_sequence;
  logic [7:0]   job_kind, job_reason;
  logic         job_ready, job_take, job_done;
  logic [11:0]  job_rows;

  assign job_take = job_valid && job_ready;
  logic         egress_read_idle, egress_hold;

  // transmitter side
  logic [1:0]   fifo_write;
  egress_word_t fifo_word [2];
  logic         fifo_almost_full;
  logic         notice_sent;
  logic [15:0]  notice_sent_sequence;
  logic         tx_flush, tx_flush_ack, tx_trained, egress_enable;

  // status
  logic         event_valid;
  logic [7:0]   event_kind, event_reason;
  logic [15:0]  event_sequence;
  logic [11:0]  event_rows;
  logic         confirm_mismatch;
  logic [1:0]   halves_free;
  logic [1:0]   data_words_written, uncorrectable;
  logic [7:0]   uncorrectable_partition [2];
  logic [12:0]  uncorrectable_word [2];
  logic         uncorrectable_half, read_fault;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]  block_end_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         crossbar_hold;

  initial clk = 1'b0;
  always #5 clk = !clk;

  batch_control control (
    .clk, .rst,
    .batch_begin, .batch_begin_sequence, .batch_grant, .batch_half, .batch_end,
    .batch_drop, .batch_drop_sequence, .batch_drop_reason, .batch_drop_ready,
    .bases_valid, .oversize, .batch_followable (followable), .crossbar_idle, .chunk_taken,
    .chunk_taken_half (filling_half), .chunk_reach, .chunk_reach_half, .chunk_reach_word,
    .sweep_start, .sweep_half, .sweep_top,
    .filling, .filling_half,
    .job_valid, .job_drain, .job_half, .job_sequence, .job_kind, .job_reason,
    .job_ready, .job_done, .job_rows,
    .egress_read_idle, .egress_hold,
    .notice_sent, .notice_sent_sequence,
    .tx_flush, .tx_flush_ack, .tx_trained, .egress_enable,
    .event_valid, .event_kind, .event_reason, .event_sequence, .event_rows,
    .confirm_mismatch, .halves_free
  );

  // table clear registered after the grant, as in the core
  logic table_clear, table_clear_half;

  always @(posedge clk) begin
    table_clear <= !rst && batch_begin && batch_grant;
    table_clear_half <= batch_half;
  end

  egress_builder #(.READ_LATENCY(READ_LATENCY)) builder (
    .clk, .rst,
    .table_write, .table_partition, .table_entry,
    .table_enable (filling), .table_half (filling_half),
    .table_clear, .table_clear_half,
    .job_valid, .job_drain, .job_half, .job_sequence, .job_kind, .job_reason,
    .job_ready, .job_done, .job_rows,
    .hold (egress_hold), .tx_flush, .read_idle (egress_read_idle),
    .watermark, .rows_landed, .block_end_bytes, .crossbar_hold,
    .bank_read, .bank_data,
    .fifo_write, .fifo_word, .fifo_almost_full,
    .data_words_written, .uncorrectable, .uncorrectable_partition, .uncorrectable_word,
    .uncorrectable_half, .read_fault
  );

  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  // bank map of the specification
  function automatic logic [3:0] map_bank(input logic [12:0] w);
    return {w[3] ^ w[6] ^ w[9], w[2] ^ w[5] ^ w[8], w[1] ^ w[4] ^ w[11], w[0] ^ w[7] ^ w[10] ^ w[12]};
  endfunction

  // staging model: two halves, reads returned after READ_LATENCY and cleared
  logic [63:0] memory [2][HALF_WORDS];
  bit          bad [2][HALF_WORDS];
  bit          was_read [2][HALF_WORDS];
  int          sweep_left;
  logic        swept_half;
  int          sweeps [2];
  int          swept_top;
  int          staged_words;
  int          reads_seen;

  typedef struct {
    int         due;
    int         bank;
    bank_data_t data;
  } pending_t;

  pending_t pending [$];

  always @(negedge clk) begin
    int valid_banks [$];
    valid_banks.delete();
    for (int b = 0; b < BANKS; b++) bank_data[b] = '0;
    while (pending.size() != 0 && pending[0].due == cycle) begin
      pending_t p;
      p = pending.pop_front();
      bank_data[p.bank] = p.data;
    end
    if (rst) pending.delete();
    for (int b = 0; b < BANKS; b++)
      if (!rst && bank_read[b].valid) begin
        logic [12:0] w;
        logic        h;
        pending_t    p;
        valid_banks.push_back(b);
        h = bank_read[b].half;
        w = {bank_read[b].word, 4'(b) ^ map_bank({bank_read[b].word, 4'h0})};
        check(!was_read[h][w], $sformatf("word %0d of half %0d read twice", w, h));
        check(sweep_left == 0 || swept_half != h, "read of a half being swept");
        was_read[h][w] = 1'b1;
        p.due = cycle + READ_LATENCY;
        p.bank = b;
        p.data = '{valid: 1'b1, data: memory[h][w], corrected: 1'b0, uncorrectable: bad[h][w]};
        pending.push_back(p);
        memory[h][w] = '0;
        bad[h][w] = 1'b0;
        reads_seen++;
      end
    if (valid_banks.size() > 2 ||
        valid_banks.size() == 2 && !(valid_banks[0] % 2 == 0 && valid_banks[1] == valid_banks[0] + 1 &&
                                     bank_read[valid_banks[0]].word == bank_read[valid_banks[1]].word))
      check(1'b0, $sformatf("reads on banks %p, not one pair at one bank word", valid_banks));

    // sweeps, a cycle through the row copies and then one word a cycle
    if (rst) sweep_left = SWEEP_CYCLES;
    else if (sweep_left > 0) sweep_left--;
    else if (sweep_start) begin
      sweep_left = int'(sweep_top) + 3;
      swept_half = sweep_half;
      swept_top = int'(sweep_top);
      sweeps[sweep_half]++;
      for (int w = 0; w < HALF_WORDS; w++)
        if (w / 16 <= int'(sweep_top)) begin
          memory[sweep_half][w] = '0;
          bad[sweep_half][w] = 1'b0;
        end
    end
    sweep_busy = sweep_left > 0;
    if (!rst && sweep_busy)
      check(!halves_free[swept_half], $sformatf("half %0d free while its sweep runs", swept_half));
  end

  // a half is granted only all zero, swept or skipped
  function automatic int words_held(input logic h);
    int count;
    count = 0;
    for (int w = 0; w < HALF_WORDS; w++) if (memory[h][w] != '0 || bad[h][w]) count++;
    return count;
  endfunction

  // records as the host sees them, in ring order until confirmed
  class record;
    int           sequence_number;
    int           kind;
    int           reason;
    int           half;
    int           rows;
    bit           decided;
    bit           taken;
    bit           notice_seen;
    egress_word_t words [$];

    function new(input int number);
      sequence_number = number;
      kind = 1;
      reason = 0;
      half = -1;
      rows = 0;
      decided = 1'b0;
      taken = 1'b0;
      notice_seen = 1'b0;
    endfunction
  endclass

  function automatic egress_word_t word_of(input bit notice, input bit first, input bit last,
                                           input int number, input logic [63:0] data);
    return '{notice: notice, first: first, last: last, sequence_number: 16'(number), data: data};
  endfunction

  function automatic logic [63:0] short_notice(input int kind, input int reason, input int number);
    return {16'(number), 23'h0, 9'h0, 8'(reason), 8'(kind)};
  endfunction

  record records [$];
  int    stream_record, stream_word, words_seen;
  bit    auto_confirm;
  int    confirm_delay;

  typedef struct {
    int due;
    int number;
  } confirmation_t;

  confirmation_t confirmations [$];

  typedef struct {
    int kind;
    int reason;
    int number;
    int rows;
  } event_t;

  event_t expected_events [$];
  int     mismatches_expected, mismatches_seen;
  int     back_pressure;

  // egress FIFO and transmitter
  always @(negedge clk) begin
    fifo_almost_full = back_pressure != 0 && int'($urandom_range(99, 0)) < back_pressure;
    #1;
    for (int k = 0; k < 2; k++) begin
      if (!fifo_write[k]) continue;
      check(k == 0 || fifo_write[0], "fifo_write 2'b10");
      check(!fifo_almost_full, "FIFO written while almost full");
      check(!rst, "FIFO written in reset");
      words_seen++;
      if (stream_record >= records.size()) begin
        check(1'b0, $sformatf("word %h with no record left", fifo_word[k]));
        continue;
      end
      begin
        record r;
        r = records[stream_record];
        if (!r.decided) begin
          check(1'b0, $sformatf("word %h for sequence %0d words_before the batch was decided", fifo_word[k], r.sequence_number));
          continue;
        end
        check(fifo_word[k] == r.words[stream_word],
              $sformatf("record %0d word %0d: got %0b%0b%0b seq %0d %h, want %0b%0b%0b seq %0d %h", r.sequence_number,
                        stream_word, fifo_word[k].notice, fifo_word[k].first, fifo_word[k].last,
                        fifo_word[k].sequence_number, fifo_word[k].data, r.words[stream_word].notice,
                        r.words[stream_word].first, r.words[stream_word].last,
                        r.words[stream_word].sequence_number, r.words[stream_word].data));
        stream_word++;
        if (stream_word == r.words.size()) begin
          r.notice_seen = 1'b1;
          if (auto_confirm) confirmations.push_back('{due: cycle + confirm_delay, number: r.sequence_number});
          stream_record++;
          stream_word = 0;
        end
      end
    end
  end

  // confirmations, one a cycle
  task automatic confirm_now(input int number);
    confirmations.push_back('{due: cycle, number: number});
  endtask

  always @(negedge clk) begin
    notice_sent = 1'b0;
    notice_sent_sequence = '0;
    if (rst) confirmations.delete();
    else if (confirmations.size() != 0 && confirmations[0].due <= cycle) begin
      confirmation_t c;
      c = confirmations.pop_front();
      notice_sent = 1'b1;
      notice_sent_sequence = 16'(c.number);
      if (records.size() != 0 && records[0].notice_seen && records[0].sequence_number == c.number) begin
        record r;
        r = records.pop_front();
        stream_record--;
        expected_events.push_back('{kind: r.kind, reason: r.reason, number: r.sequence_number, rows: r.rows});
      end else mismatches_expected++;
    end
  end

  // events and status
  always @(negedge clk) begin
    if (!rst && confirm_mismatch) mismatches_seen++;
    if (!rst && event_valid) begin
      if (expected_events.size() == 0)
        check(1'b0, $sformatf("event kind %0d sequence %0d with no confirmation", event_kind, event_sequence));
      else begin
        event_t e;
        e = expected_events.pop_front();
        check(int'(event_kind) == e.kind && int'(event_reason) == e.reason && int'(event_sequence) == e.number &&
              (e.kind != 1 || int'(event_rows) == e.rows),
              $sformatf("event kind %0d reason %0d sequence %0d rows %0d, want %0d %0d %0d %0d", event_kind,
                        event_reason, event_sequence, event_rows, e.kind, e.reason, e.number, e.rows));
      end
    end
    if (!rst && read_fault) check(1'b0, "read_fault on a model that always returns valid");
  end

  // take of a drain job, for the flush rules
  int jobs_taken;

  always @(negedge clk) begin
    if (!rst && job_take) begin
      int index;
      index = 0;
      for (int i = 0; i < records.size(); i++)
        if (!records[i].taken) begin
          index = i;
          break;
        end
      if (index < records.size()) records[index].taken = 1'b1;
      jobs_taken++;
    end
  end

  // reads of the filling half: below the watermark, and with the crossbar
  // held 3 and 5 cycles before the read reaches the banks
  logic [5:1] hold_history;
  int         followed_reads;
  bit         notice_before_seal;

  always @(negedge clk) begin
    if (!rst && filling)
      for (int b = 0; b < BANKS; b++)
        if (bank_read[b].valid && bank_read[b].half == filling_half) begin
          logic [12:0] w;
          w = {bank_read[b].word, 4'(b) ^ map_bank({bank_read[b].word, 4'h0})};
          followed_reads++;
          check(rows_landed || 17'(w) * 17'd8 + 17'd8 <= watermark,
                $sformatf("word %0d of the filling half read above watermark %0d", w, watermark));
          check(hold_history[3] && hold_history[5], $sformatf("word %0d of the filling half read without the hold", w));
        end
    if (!rst && filling && (fifo_write[0] && fifo_word[0].notice || fifo_write[1] && fifo_word[1].notice))
      notice_before_seal = 1'b1;
    hold_history = rst ? '0 : {hold_history[4:1], crossbar_hold};
  end

  // uncorrectable events
  int uncorrectable_seen;
  always @(negedge clk)
    for (int k = 0; k < 2; k++) if (!rst && uncorrectable[k]) uncorrectable_seen++;

  // one batch as the parser and the cursor engine present it
  typedef struct {
    int rows;
    int bytes;
  } block_t;

  block_t blocks [MAX_PARTS];
  int     bad_partitions [$];

  task automatic random_blocks(input int parts, input int used, input int largest);
    for (int p = 0; p < MAX_PARTS; p++) blocks[p] = '{rows: 0, bytes: 0};
    for (int n = 0; n < used; n++) begin
      int p;
      p = int'($urandom_range(32'(parts - 1), 0));
      blocks[p].rows += 1 + int'($urandom_range(3, 0));
      blocks[p].bytes += 1 + int'($urandom_range(32'(largest - 1), 0));
    end
  endtask

  task automatic no_blocks();
    for (int p = 0; p < MAX_PARTS; p++) blocks[p] = '{rows: 0, bytes: 0};
  endtask

  task automatic begin_batch(input int number, output record r);
    batch_begin = 1'b1;
    batch_begin_sequence = 16'(number);
    forever begin
      #1;
      if (batch_grant) break;
      @(negedge clk);
    end
    r = new(number);
    r.half = int'(batch_half);
    check(words_held(batch_half) == 0, $sformatf("half %0d granted holding %0d words", batch_half, words_held(batch_half)));
    records.push_back(r);
    @(negedge clk);
    batch_begin = 1'b0;
    bases_valid = 1'b0;
    // the core's first table write comes a cycle after the clear
    @(negedge clk);
  endtask

  // blocks laid out in partition order, and the words the host must see
  int           block_start [MAX_PARTS];
  logic [255:0] staged_bad;
  int           staged_blocks;
  int           staged_rows;

  task automatic stage_blocks(input record r, input bit too_large);
    int start;
    start = 0;
    staged_rows = 0;
    staged_blocks = 0;
    staged_bad = '0;
    for (int w = 0; w < HALF_WORDS; w++) was_read[r.half][w] = 1'b0;
    for (int p = 0; p < MAX_PARTS; p++) begin
      int words;
      words = (blocks[p].bytes + 7) / 8;
      block_start[p] = start;
      if (blocks[p].rows != 0) begin
        r.words.push_back(word_of(1'b0, staged_blocks == 0, 1'b0, r.sequence_number,
                                  {16'(r.sequence_number), 11'h0, 17'(blocks[p].bytes), 12'(blocks[p].rows), 8'(p)}));
        for (int k = 0; k < words; k++) begin
          logic [63:0] data;
          data = {$urandom, $urandom};
          if (k == words - 1 && blocks[p].bytes % 8 != 0)
            for (int l = blocks[p].bytes % 8; l < 8; l++) data[8*l +: 8] = 8'h00;
          if (!too_large) memory[r.half][start + k] = data;
          r.words.push_back(word_of(1'b0, 1'b0, 1'b0, r.sequence_number, data));
        end
        foreach (bad_partitions[i])
          if (bad_partitions[i] == p) begin
            bad[r.half][start + words / 2] = 1'b1;
            staged_bad[p] = 1'b1;
          end
        staged_blocks++;
        staged_rows += blocks[p].rows;
      end
      start += words;
    end
    staged_words = start;
  endtask

  // end notice, bases_valid and the end of the batch
  task automatic close_batch(input record r, input bit too_large, input bit finish);
    r.words[r.words.size() - 1].last = 1'b1;
    r.words.push_back(word_of(1'b1, 1'b1, 1'b0, r.sequence_number,
                              {16'(r.sequence_number), 23'h0, 9'(staged_blocks), 8'h00, 8'h01}));
    for (int i = 0; i < 4; i++)
      r.words.push_back(word_of(1'b1, 1'b0, i == 3, r.sequence_number, staged_bad[64*i +: 64]));
    r.rows = staged_rows;
    bases_valid = 1'b1;
    oversize = too_large;
    if (too_large) drop_record(r, 6);
    else if (finish) begin
      r.decided = 1'b1;
      r.kind = 1;
    end
    @(negedge clk);
    if (finish) begin
      batch_end = 1'b1;
      crossbar_idle = 1'b0;
      @(negedge clk);
      batch_end = 1'b0;
      repeat (3) @(negedge clk);
      crossbar_idle = 1'b1;
    end
  endtask

  // one table write a cycle, partition p on lane p % 4
  task automatic fill_batch(input record r, input bit too_large, input bit finish);
    stage_blocks(r, too_large);
    for (int p = 0; p < MAX_PARTS; p++) begin
      int words;
      words = (blocks[p].bytes + 7) / 8;
      table_write = '0;
      table_write[p % LANES] = 1'b1;
      table_partition[p % LANES] = 8'(p);
      table_entry[p % LANES] = '{start_word: 13'(block_start[p]), bytes: 17'(blocks[p].bytes), rows: 12'(blocks[p].rows)};
      chunk_taken = !too_large && words != 0;
      chunk_reach = chunk_taken;
      chunk_reach_half = 1'(r.half);
      chunk_reach_word = 9'((block_start[p] + words - 1) / 16);
      @(negedge clk);
    end
    table_write = '0;
    chunk_taken = 1'b0;
    chunk_reach = 1'b0;
    close_batch(r, too_large, finish);
  endtask

  // The core's four table queues write a read-out group a cycle, every lane
  // at once and empty entries too, up to the highest group of the readout.
  // A gap of a few idle cycles follows a group with the given percentage.
  task automatic fill_groups(input record r, input int top_group, input int gaps);
    stage_blocks(r, 1'b0);
    for (int p = 4 * (top_group + 1); p < MAX_PARTS; p++)
      check(blocks[p].rows == 0, $sformatf("partition %0d occupied above read-out group %0d", p, top_group));
    for (int g = 0; g <= top_group; g++) begin
      int reach;
      reach = -1;
      table_write = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [7:0] p;
        int         words;
        p = 8'(4 * g + lane);
        words = (blocks[p].bytes + 7) / 8;
        table_partition[lane] = p;
        table_entry[lane] = '{start_word: 13'(block_start[p]), bytes: 17'(blocks[p].bytes), rows: 12'(blocks[p].rows)};
        if (words != 0) reach = block_start[p] + words - 1;
      end
      chunk_taken = reach >= 0;
      chunk_reach = chunk_taken;
      chunk_reach_half = 1'(r.half);
      chunk_reach_word = reach >= 0 ? 9'(reach / 16) : '0;
      @(negedge clk);
      if (int'($urandom_range(99, 0)) < gaps) begin
        table_write = '0;
        chunk_taken = 1'b0;
        chunk_reach = 1'b0;
        repeat (1 + int'($urandom_range(3, 0))) @(negedge clk);
      end
    end
    table_write = '0;
    chunk_taken = 1'b0;
    chunk_reach = 1'b0;
    close_batch(r, 1'b0, 1'b1);
  endtask

  function automatic void drop_record(input record r, input int reason);
    r.kind = 2;
    r.reason = reason;
    r.decided = 1'b1;
    r.words.delete();
    r.words.push_back(word_of(1'b1, 1'b1, 1'b1, r.sequence_number, short_notice(2, reason, r.sequence_number)));
  endfunction

  // a drop, of the filling batch (r given) or of a batch that never got a half
  // a batch whose table is written as the core's queues write it
  task automatic grouped_batch(inout int number, output record r, input int top_group, input int gaps);
    begin_batch(number++, r);
    fill_groups(r, top_group, gaps);
  endtask

  task automatic drop(input int number, input int reason, input record r, input bit lone);
    batch_drop = 1'b1;
    batch_drop_sequence = 16'(number);
    batch_drop_reason = 8'(reason);
    forever begin
      #1;
      if (batch_drop_ready) break;
      @(negedge clk);
    end
    if (lone) begin
      record added;
      added = new(number);
      drop_record(added, reason);
      records.push_back(added);
    end else if (r != null) drop_record(r, reason);
    @(negedge clk);
    batch_drop = 1'b0;
    // the parser holds batch_drop low for a cycle after a taken drop
    @(negedge clk);
  endtask

  // Both halves are left holding unconfirmed batches, so the next batch
  // waits for its grant while bases_valid is already high, as it is when the
  // cursor engine finishes during a sweep or a drain.
  task automatic begin_late_grant(input int number, input bit too_large, output record r);
    auto_confirm = 1'b0;
    good_batch(number - 2, 3, 4, 80);
    good_batch(number - 1, 3, 4, 80);
    while (stream_record != 2) @(negedge clk);
    random_blocks(3, 4, 80);
    batch_begin = 1'b1;
    batch_begin_sequence = 16'(number);
    bases_valid = 1'b1;
    oversize = too_large;
    repeat (30) begin
      #1;
      check(!batch_grant, "grant with both halves held");
      @(negedge clk);
    end
    confirm_now(number - 2);
    forever begin
      #1;
      if (batch_grant) break;
      @(negedge clk);
    end
    r = new(number);
    r.half = int'(batch_half);
    check(words_held(batch_half) == 0, $sformatf("half %0d granted holding %0d words", batch_half, words_held(batch_half)));
    records.push_back(r);
    @(negedge clk);
    batch_begin = 1'b0;
    confirm_now(number - 1);
    auto_confirm = 1'b1;
    @(negedge clk);
  endtask

  task automatic good_batch(input int number, input int parts, input int used, input int largest);
    record r;
    random_blocks(parts, used, largest);
    begin_batch(number, r);
    fill_batch(r, 1'b0, 1'b1);
  endtask

  // tx flush up to its acknowledge, with the link untrained
  task automatic flush_egress();
    int waited;
    tx_flush = 1'b1;
    tx_trained = 1'b0;
    waited = 0;
    #1;
    while (!tx_flush_ack && waited < 2000) begin
      @(negedge clk);
      #1;
      waited++;
    end
    check(tx_flush_ack, "no tx_flush_ack");
    @(negedge clk);
    tx_flush = 1'b0;
  endtask

  // wait until every record is confirmed and every event seen
  task automatic drain(input string what, input int limit);
    int waited;
    waited = 0;
    while ((records.size() != 0 || expected_events.size() != 0 || confirmations.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);
    check(records.size() == 0, $sformatf("%s: %0d records not confirmed after %0d cycles, stream at record %0d word %0d",
                                         what, records.size(), limit, stream_record, stream_word));
    check(expected_events.size() == 0, $sformatf("%s: %0d events missing", what, expected_events.size()));
    check(mismatches_seen == mismatches_expected,
          $sformatf("%s: confirm_mismatch seen %0d times, %0d expected", what, mismatches_seen, mismatches_expected));
  endtask

  task automatic reset_all();
    rst = 1'b1;
    batch_begin = 1'b0;
    batch_begin_sequence = '0;
    batch_end = 1'b0;
    batch_drop = 1'b0;
    batch_drop_sequence = '0;
    batch_drop_reason = '0;
    bases_valid = 1'b0;
    oversize = 1'b0;
    crossbar_idle = 1'b1;
    chunk_taken = 1'b0;
    chunk_reach = 1'b0;
    chunk_reach_half = 1'b0;
    chunk_reach_word = '0;
    followable = 1'b0;
    watermark = '0;
    rows_landed = 1'b0;
    table_write = '0;
    table_partition = '{default: '0};
    table_entry = '{default: '0};
    tx_flush = 1'b0;
    tx_trained = 1'b1;
    egress_enable = 1'b1;
    records.delete();
    expected_events.delete();
    stream_record = 0;
    stream_word = 0;
    mismatches_expected = 0;
    mismatches_seen = 0;
    auto_confirm = 1'b1;
    confirm_delay = 20;
    back_pressure = 0;
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < HALF_WORDS; w++) begin
        memory[h][w] = '0;
        bad[h][w] = 1'b0;
      end
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin : main
    record r, held;
    int number, planned;
    number = 100;

    reset_all();

    begin_case("one batch, a few partitions, end notice and confirmation");
    check(halves_free == 2'b00, "halves free during the sweep after reset");
    good_batch(number++, 8, 10, 300);
    drain("one batch", 3000);
    check(halves_free == 2'b11, $sformatf("halves_free %b after the confirmation", halves_free));
    end_case();

    begin_case("random batches on both halves with FIFO back-pressure");
    back_pressure = 30;
    for (int t = 0; t < 16; t++) begin
      int parts;
      parts = t % 4 == 0 ? 256 : 1 + int'($urandom_range(40, 0));
      good_batch(number++, parts, 1 + int'($urandom_range(300, 0)), 200);
    end
    drain("random batches", 40000);
    back_pressure = 0;
    end_case();

    begin_case("every partition with one block, 256 blocks");
    for (int p = 0; p < MAX_PARTS; p++) blocks[p] = '{rows: 1, bytes: 1 + p % 17};
    begin_batch(number++, r);
    fill_batch(r, 1'b0, 1'b1);
    drain("256 blocks", 5000);
    end_case();

    begin_case("four lanes written together, a read-out group a cycle or with gaps, with FIFO back-pressure");
    back_pressure = 30;
    for (int t = 0; t < 12; t++) begin
      int parts;
      parts = t % 4 == 0 ? 256 : 1 + int'($urandom_range(120, 0));
      random_blocks(parts, 1 + int'($urandom_range(300, 0)), t % 4 == 1 ? 16 : 200);
      grouped_batch(number, r, (parts - 1) / 4, t % 2 == 0 ? 0 : 20);
    end
    drain("four lanes", 40000);
    back_pressure = 0;
    for (int p = 0; p < MAX_PARTS; p++) blocks[p] = '{rows: 1 + p % 3, bytes: 1 + (7 * p) % 16};
    grouped_batch(number, r, 63, 0);
    drain("four lanes, 256 blocks", 5000);
    end_case();

    begin_case("a half reused by a smaller batch sends exactly that batch's blocks");
    for (int t = 0; t < 6; t++) begin
      int used_half, top;
      // The later readout ends inside a group of 16, below the first
      // batch's highest group, and the first batch occupies the rest of it.
      top = t == 0 ? 18 : t == 1 ? 16 : 4 + int'($urandom_range(50, 0));
      if (top % 4 == 3) top--;
      if (t < 2) for (int p = 0; p < MAX_PARTS; p++) blocks[p] = '{rows: 1, bytes: 8 + p % 9};
      else random_blocks(256, 900, 40);
      blocks[4 * top + 4 + int'($urandom_range(3, 0))] = '{rows: 2, bytes: 24};
      begin_batch(number++, r);
      used_half = r.half;
      fill_groups(r, 63, 0);
      drain("first batch of the half", 8000);

      no_blocks();
      if (t == 0) begin
        int picked [6];
        picked = '{1, 6, 19, 37, 40, 70};
        foreach (picked[i]) blocks[picked[i]] = '{rows: 2, bytes: 30 + i};
      end else if (t == 1) blocks[64] = '{rows: 3, bytes: 50};
      else random_blocks(4 * top + 4, 1 + top / 3, 100);
      begin_batch(number++, r);
      check(r.half == used_half, $sformatf("later batch in half %0d, first in %0d", r.half, used_half));
      fill_groups(r, top, 0);
      drain("later batch of the half", 5000);
    end
    end_case();

    begin_case("groups of 16 with one lane occupied, the walk over the four lanes' words");
    no_blocks();
    for (int g = 0; g < 16; g++) blocks[16 * g + 4 * ((g / 4) % 4) + g % 4] = '{rows: 1 + g % 3, bytes: 9 + 5 * g};
    grouped_batch(number, r, 63, 0);
    no_blocks();
    for (int k = 0; k < 4; k++) blocks[80 + 4 * k + 3] = '{rows: 1, bytes: 17 + k};
    grouped_batch(number, r, 23, 0);
    no_blocks();
    blocks[255] = '{rows: 4, bytes: 100};
    grouped_batch(number, r, 63, 0);
    no_blocks();
    blocks[0] = '{rows: 1, bytes: 3};
    grouped_batch(number, r, 0, 0);
    drain("one lane", 8000);
    end_case();

    begin_case("a sealed table stays whole while the other half is cleared and written");
    for (int t = 0; t < 2; t++) begin
      int words_before;
      egress_enable = 1'b0;
      words_before = words_seen;
      if (t == 0) random_blocks(256, 500, 40);
      else random_blocks(40, 8, 80);
      grouped_batch(number, r, t == 0 ? 63 : 9, 0);
      if (t == 0) random_blocks(40, 8, 80);
      else random_blocks(256, 500, 40);
      begin_batch(number++, held);
      check(held.half != r.half, "both batches in one half");
      fill_groups(held, t == 0 ? 9 : 63, 0);
      repeat (30) @(negedge clk);
      check(words_seen == words_before, "words written with the egress disabled");
      egress_enable = 1'b1;
      drain("sealed table", 8000);
    end
    end_case();

    begin_case("uncorrectable words set bits in the end notice bitmap");
    bad_partitions = '{0, 63, 64, 200, 255};
    for (int p = 0; p < MAX_PARTS; p++) blocks[p] = '{rows: 0, bytes: 0};
    foreach (bad_partitions[i]) blocks[bad_partitions[i]] = '{rows: 2, bytes: 40 + 8 * i};
    blocks[100] = '{rows: 3, bytes: 77};
    uncorrectable_seen = 0;
    begin_batch(number++, r);
    fill_batch(r, 1'b0, 1'b1);
    drain("bitmap", 5000);
    check(uncorrectable_seen == bad_partitions.size(), $sformatf("%0d uncorrectable events", uncorrectable_seen));
    bad_partitions.delete();
    end_case();

    begin_case("drop of the filling batch and a lone drop keep ring order");
    random_blocks(4, 5, 100);
    good_batch(number++, 4, 5, 100);
    random_blocks(4, 5, 100);
    begin_batch(number, r);
    fill_batch(r, 1'b0, 1'b0);
    drop(number++, 5, r, 1'b0);
    repeat (10) @(negedge clk);
    drop(number++, 3, null, 1'b1);
    good_batch(number++, 2, 3, 50);
    drain("drops", 8000);
    check(sweeps[0] + sweeps[1] >= 1, "dropped half not swept");
    end_case();

    begin_case("oversize bases drop the batch once, a later drop of it is ignored");
    random_blocks(2, 4, 100);
    begin_batch(number, r);
    fill_batch(r, 1'b1, 1'b0);
    repeat (5) @(negedge clk);
    drop(number++, 6, null, 1'b0);
    good_batch(number++, 3, 4, 80);
    drain("oversize", 8000);
    end_case();

    begin_case("bases valid before the grant count for the granted batch");
    begin_late_grant(number + 2, 1'b0, r);
    fill_batch(r, 1'b0, 1'b1);
    number += 3;
    drain("bases before the grant", 8000);
    end_case();

    begin_case("oversize bases valid before the grant drop the batch");
    begin_late_grant(number + 2, 1'b1, r);
    repeat (3) @(negedge clk);
    check(!filling, "oversize batch still filling three cycles after its grant");
    drop_record(r, 6);
    drop(number + 2, 6, null, 1'b0);
    number += 3;
    drain("oversize bases before the grant", 8000);
    end_case();

    begin_case("confirmation that does not match the head raises confirm_mismatch");
    auto_confirm = 1'b0;
    planned = mismatches_expected;
    good_batch(number, 3, 4, 80);
    held = records[0];
    while (!held.notice_seen) @(negedge clk);
    confirm_now(number + 7);
    repeat (5) @(negedge clk);
    confirm_now(number - 1);
    repeat (20) @(negedge clk);
    check(records.size() == 1 && halves_free != 2'b11, "record popped by a mismatched confirmation");
    confirm_now(number++);
    drain("mismatch", 2000);
    check(mismatches_expected == planned + 2, "mismatches not planned");
    auto_confirm = 1'b1;
    end_case();

    begin_case("full ring of eight records holds the ninth drop and the grant");
    auto_confirm = 1'b0;
    for (int k = 0; k < 8; k++) drop(number + k, 1, null, 1'b1);
    repeat (40) @(negedge clk);
    check(records.size() == 8 && stream_record == 8, $sformatf("%0d notices of 8 written", stream_record));
    // the parser never raises a request and a drop together
    batch_drop = 1'b1;
    batch_drop_sequence = 16'(number + 8);
    batch_drop_reason = 8'd1;
    for (int k = 0; k < 15; k++) begin
      #1;
      check(!batch_drop_ready, "ninth record dropped while the ring is full");
      @(negedge clk);
    end
    batch_drop = 1'b0;
    batch_begin = 1'b1;
    batch_begin_sequence = 16'(number + 9);
    for (int k = 0; k < 15; k++) begin
      #1;
      check(!batch_grant, "ninth record granted while the ring is full");
      @(negedge clk);
    end
    batch_begin = 1'b0;
    confirm_now(number);
    repeat (10) @(negedge clk);
    drop(number + 8, 1, null, 1'b1);
    for (int k = 1; k < 8; k++) confirm_now(number + k);
    number += 9;
    auto_confirm = 1'b1;
    drain("full ring", 3000);
    end_case();

    begin_case("tx flush mid-drain aborts the batch and repeats an unconfirmed drop");
    auto_confirm = 1'b0;
    drop(number, 4, null, 1'b1);
    held = records[0];
    number++;
    random_blocks(200, 500, 200);
    begin_batch(number, r);
    fill_batch(r, 1'b0, 1'b1);
    number++;
    random_blocks(3, 3, 50);
    good_batch(number++, 3, 3, 50);
    while (stream_record < 1 || stream_word < 20) @(negedge clk);
    flush_egress();
    // the FIFO is flushed, so the stream starts again at the head
    check(r.taken, "batch not taken words_before the flush");
    r.kind = 3;
    r.reason = 9;
    r.words.delete();
    r.words.push_back(word_of(1'b1, 1'b1, 1'b1, r.sequence_number, short_notice(3, 9, r.sequence_number)));
    held.notice_seen = 1'b0;
    stream_record = 0;
    stream_word = 0;
    begin
      int words_before;
      words_before = words_seen;
      repeat (50) @(negedge clk);
      check(words_seen == words_before, "words written words_before the link trained again");
      check(egress_hold, "egress_hold low while untrained");
    end
    tx_trained = 1'b1;
    auto_confirm = 1'b1;
    confirm_delay = 10;
    begin
      int waited;
      waited = 0;
      while (!held.notice_seen && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      check(held.notice_seen, "drop notice not repeated after the flush");
    end
    drain("flush", 8000);
    check(sweeps[r.half] >= 1, "aborted half not swept");
    end_case();

    begin_case("a batch after the flush drains normally");
    good_batch(number++, 20, 30, 100);
    drain("after flush", 5000);
    end_case();

    begin_case("followed batch: reads below the watermark under the hold, notice after the seal");
    for (int p = 0; p < MAX_PARTS; p++) blocks[p] = '{rows: 0, bytes: 0};
    blocks[0] = '{rows: 100, bytes: 800};
    blocks[9] = '{rows: 9, bytes: 70};
    followed_reads = 0;
    notice_before_seal = 1'b0;
    begin_batch(number++, r);
    fill_batch(r, 1'b0, 1'b0);
    r.decided = 1'b1;
    followable = 1'b1;
    repeat (30) @(negedge clk);
    check(r.taken, "followed batch not taken before its seal");
    check(stream_word == 0, $sformatf("%0d words written with no word below the watermark", stream_word));
    // the first hold starts at 4 readable words, the header goes with the first word
    watermark = 17'd100;
    repeat (60) @(negedge clk);
    check(stream_word == 1 + 12, $sformatf("%0d words written with 12 below the watermark", stream_word));
    // later holds wait for 32 readable words or the end of the block
    watermark = 17'd352;
    repeat (60) @(negedge clk);
    check(stream_word == 1 + 44, $sformatf("%0d words written with 44 below the watermark", stream_word));
    watermark = 17'd480;
    repeat (60) @(negedge clk);
    check(stream_word == 1 + 44, $sformatf("%0d words written while fewer than 32 wait", stream_word));
    watermark = 17'd800;
    repeat (100) @(negedge clk);
    check(stream_word == 1 + 100, $sformatf("%0d words written, block 0 has 100", stream_word));
    // the next block's header waits for its own first word
    rows_landed = 1'b1;
    repeat (100) @(negedge clk);
    check(!r.notice_seen && stream_word == r.words.size() - 5, "end notice or words missing before the seal");
    followable = 1'b0;
    batch_end = 1'b1;
    crossbar_idle = 1'b0;
    @(negedge clk);
    batch_end = 1'b0;
    repeat (3) @(negedge clk);
    crossbar_idle = 1'b1;
    drain("followed", 3000);
    rows_landed = 1'b0;
    watermark = '0;
    check(followed_reads == 109, $sformatf("%0d reads of the filling half, 109 expected", followed_reads));
    check(!notice_before_seal, "end notice before the seal");
    end_case();

    begin_case("tx flush of a followed batch aborts it and sweeps its half after the seal");
    auto_confirm = 1'b0;
    for (int p = 0; p < MAX_PARTS; p++) blocks[p] = '{rows: 0, bytes: 0};
    blocks[3] = '{rows: 100, bytes: 800};
    begin_batch(number, r);
    fill_batch(r, 1'b0, 1'b0);
    r.decided = 1'b1;
    followable = 1'b1;
    watermark = 17'd400;
    while (stream_word < 20) @(negedge clk);
    planned = sweeps[r.half];
    flush_egress();
    r.kind = 3;
    r.reason = 9;
    r.words.delete();
    r.words.push_back(word_of(1'b1, 1'b1, 1'b1, r.sequence_number, short_notice(3, 9, r.sequence_number)));
    stream_record = 0;
    stream_word = 0;
    tx_trained = 1'b1;
    repeat (300) @(negedge clk);
    check(sweeps[r.half] == planned, "followed half swept while it still fills");
    followable = 1'b0;
    watermark = '0;
    batch_end = 1'b1;
    crossbar_idle = 1'b0;
    @(negedge clk);
    batch_end = 1'b0;
    repeat (3) @(negedge clk);
    crossbar_idle = 1'b1;
    auto_confirm = 1'b1;
    confirm_now(number++);
    drain("followed flush", 5000);
    repeat (SWEEP_CYCLES + 20) @(negedge clk);
    check(sweeps[r.half] == planned + 1, "aborted followed half not swept after its seal");
    end_case();

    begin_case("a dropped half that no write reached is freed at once, a written one is swept");
    random_blocks(4, 5, 100);
    begin_batch(number, r);
    planned = sweeps[r.half];
    repeat (5) @(negedge clk);
    drop(number++, 5, r, 1'b0);
    begin
      int waited;
      waited = 0;
      while (!halves_free[r.half] && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      check(halves_free[r.half] && waited <= 8, $sformatf("unwritten dropped half free after %0d cycles", waited));
    end
    check(sweeps[r.half] == planned, "dropped half swept with no write");
    random_blocks(4, 5, 100);
    begin_batch(number, r);
    planned = sweeps[r.half];
    fill_batch(r, 1'b0, 1'b0);
    drop(number++, 5, r, 1'b0);
    begin
      int waited;
      waited = 0;
      while (sweeps[r.half] == planned && waited < 50) begin
        @(negedge clk);
        waited++;
      end
      check(sweeps[r.half] == planned + 1, "written dropped half not swept");
      check(swept_top == (staged_words - 1) / 16,
            $sformatf("dropped half of %0d words swept up to bank word %0d, %0d expected",
                      staged_words, swept_top, (staged_words - 1) / 16));
      check(!halves_free[r.half], "written dropped half free during its sweep");
      waited = 0;
      while (!halves_free[r.half] && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      check(halves_free[r.half] && waited <= swept_top + 8,
            $sformatf("half swept up to bank word %0d free after %0d cycles", swept_top, waited));
    end
    good_batch(number++, 3, 4, 80);
    good_batch(number++, 3, 4, 80);
    drain("dropped halves", 5000);
    end_case();

    begin_case("a drained half aborted before its confirmation is freed without a sweep");
    auto_confirm = 1'b0;
    good_batch(number, 6, 8, 120);
    r = records[0];
    while (!r.notice_seen) @(negedge clk);
    planned = sweeps[r.half];
    flush_egress();
    r.kind = 3;
    r.reason = 9;
    r.notice_seen = 1'b0;
    r.words.delete();
    r.words.push_back(word_of(1'b1, 1'b1, 1'b1, r.sequence_number, short_notice(3, 9, r.sequence_number)));
    stream_record = 0;
    stream_word = 0;
    repeat (20) @(negedge clk);
    check(halves_free[r.half], "drained half not free after the flush");
    tx_trained = 1'b1;
    auto_confirm = 1'b1;
    drain("drained then aborted", 3000);
    check(sweeps[r.half] == planned, "drained half swept after the flush");
    good_batch(number + 1, 3, 4, 80);
    good_batch(number + 2, 3, 4, 80);
    number += 3;
    drain("after the abort", 5000);
    end_case();

    begin_case("core reset clears every record, then a batch in the first cycle after it");
    auto_confirm = 1'b0;
    good_batch(number++, 5, 6, 50);
    rst = 1'b1;
    @(negedge clk);
    check(!batch_grant && !batch_drop_ready && !fifo_write[0], "handshake in reset");
    records.delete();
    confirmations.delete();
    expected_events.delete();
    stream_record = 0;
    stream_word = 0;
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < HALF_WORDS; w++) begin
        memory[h][w] = '0;
        bad[h][w] = 1'b0;
      end
    repeat (3) @(negedge clk);
    rst = 1'b0;
    auto_confirm = 1'b1;
    good_batch(number++, 5, 6, 50);
    drain("after reset", 3000);
    end_case();

    begin_case("words and reads seen");
    check(words_seen > 10000 && reads_seen > 10000, $sformatf("%0d words, %0d reads", words_seen, reads_seen));
    end_case();

    finish_report();
  end

  initial begin
    wait (cycle >= 500_000);
    $display("MISS time-out after 500,000 cycles");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
