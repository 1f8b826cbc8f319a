// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
module tb_front;
  import c2r_pkg::*;

  `include "check.svh"

  logic                clk;
  logic                rst;
  logic                in_valid;
  ingress_pair_t       in_pair;
  logic                in_ready;
  logic                batch_begin;
  logic [15:0]         batch_begin_sequence;
  logic                batch_grant;
  logic                batch_end;
  logic                batch_drop;
  logic [15:0]         batch_drop_sequence;
  logic [7:0]          batch_drop_reason;
  logic                batch_drop_ready;
  logic                batch_start;
  logic [3:0]          row_valid;
  logic [3:0][7:0]     row_partition;
  logic [3:0][16:0]    row_size;
  logic                row_last;
  logic                row_ready;
  logic                rows_done;
  logic [3:0]          offset_valid;
  logic [3:0][16:0]    offset;
  logic                bases_valid;
  logic                oversize;
  logic                base_write;
  logic [5:0]          base_group;
  logic [3:0][12:0]    base_words;
  chunk_t [3:0]        chunk;
  logic                crossbar_ready;

  // the work estimate belongs to the credit gate and is not checked here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]         work_backlog;
  logic [5:0]          work_cost;
  logic signed [7:0]   work_step;
  logic [13:0]         work_section_words;
  logic                batch_committed;
  logic [7:0]          prefix_bytes;
  logic [5:0]          slices;
  logic [3:0][9:0]     lane_rows;
  /* verilator lint_on UNUSEDSIGNAL */

  initial clk = 1'b0;
  always #5 clk = !clk;

  front_path dut (
    .clk, .rst,
    .in_valid, .in_pair, .in_ready,
    .batch_begin, .batch_begin_sequence, .batch_grant, .batch_end,
    .batch_drop, .batch_drop_sequence, .batch_drop_reason, .batch_drop_ready,
    .batch_start, .row_valid, .row_partition, .row_size, .row_last, .row_ready, .rows_done,
    .offset_valid, .offset, .bases_valid, .oversize, .base_write, .base_group, .base_words,
    .chunk, .crossbar_ready,
    .work_backlog, .work_cost, .work_step, .work_section_words,
    .batch_committed, .prefix_bytes, .slices, .lane_rows
  );

  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  // +steady offers every pair at once and never holds the front end, and
  // prints the cycles of each batch from its first pair to its end or drop
  bit steady;
  initial steady = $test$plusargs("steady");

  // stimulus and expected outcomes from the reference model
  typedef struct {
    int          sequence_number;
    bit          ended;
    int          reason;
    int          rows;
    string       case_name;
  } outcome_t;

  ingress_pair_t stream [$];
  bit            stream_reset [$];
  outcome_t      outcomes [$];
  string         case_names [$];
  int            case_outcomes [$];

  // rows of every expected end, in outcome order
  int            row_partition_of [$][$];
  int            row_size_of [$][$];
  int            row_address_of [$][$];
  byte unsigned  row_bytes_of [$][$][$];

  task automatic load(input string path);
    int file, count;
    string text, kind;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    while ($fgets(text, file) != 0) begin
      string word;
      int fields;
      fields = $sscanf(text, "%s", kind);
      if (fields != 1) continue;
      if (kind == "case") begin
        fields = $sscanf(text, "case %s", word);
        case_names.push_back(word);
        case_outcomes.push_back(0);
        count++;
      end else if (kind == "p") begin
        ingress_pair_t pair;
        logic [127:0] data;
        fields = $sscanf(text, "p %h %s", data, word);
        if (fields != 2) $fatal(1, "cannot parse %s", text);
        pair = '0;
        pair.data = data;
        pair.first = word == "f" || word == "fl";
        pair.last = word == "l" || word == "fl";
        stream.push_back(pair);
        stream_reset.push_back(1'b0);
      end else if (kind == "m") begin
        ingress_pair_t pair;
        logic [15:0] sequence_number;
        logic [7:0]  reason;
        fields = $sscanf(text, "m %d %d", sequence_number, reason);
        if (fields != 2) $fatal(1, "cannot parse %s", text);
        pair = '0;
        pair.abort = 1'b1;
        pair.data[23:0] = {reason, sequence_number};
        stream.push_back(pair);
        stream_reset.push_back(1'b0);
      end else if (kind == "expect") begin
        outcome_t item;
        int sequence_number, value;
        fields = $sscanf(text, "expect %d %s %d", sequence_number, word, value);
        if (fields != 3 || (word != "end" && word != "drop")) $fatal(1, "cannot parse %s", text);
        item.sequence_number = sequence_number;
        item.ended = word == "end";
        item.reason = item.ended ? 0 : value;
        item.rows = item.ended ? value : 0;
        item.case_name = case_names[$];
        outcomes.push_back(item);
        case_outcomes[$]++;
        row_partition_of.push_back('{});
        row_size_of.push_back('{});
        row_address_of.push_back('{});
        row_bytes_of.push_back('{});
      end else if (kind == "row") begin
        int partition, size, address;
        byte unsigned bytes [$];
        fields = $sscanf(text, "row %d %d %d %s", partition, size, address, word);
        if (fields != 4) $fatal(1, "cannot parse %s", text);
        for (int i = 0; i < size; i++) bytes.push_back(8'(word.substr(2*i, 2*i+1).atohex()));
        row_partition_of[$].push_back(partition);
        row_size_of[$].push_back(size);
        row_address_of[$].push_back(address);
        row_bytes_of[$].push_back(bytes);
      end else if (kind == "r") begin
        stream.push_back('0);
        stream_reset.push_back(1'b1);
      end else if (kind == "done") begin
        count = -count;
      end else $fatal(1, "cannot parse %s", text);
    end
    $fclose(file);
    if (count >= 0) $fatal(1, "%s has no closing line", path);
  endtask

  // ingress fifo head, random gaps; in_ready depends on the head, so the take is seen at the edge
  bit taken;

  always @(posedge clk) taken = in_valid && in_ready;

  // a reset token holds rst for three cycles, and the next pair is offered in
  // the first cycle after it
  int reset_left;
  int resets_done;

  always @(negedge clk) begin
    if (reset_left != 0) begin
      reset_left--;
      rst = reset_left != 0;
      in_valid = !rst && stream.size() != 0;
      in_pair = stream.size() != 0 ? stream[0] : '0;
      if (!rst) resets_done++;
    end else if (!rst) begin
      if (taken) begin
        void'(stream.pop_front());
        void'(stream_reset.pop_front());
      end
      if (stream.size() != 0 && stream_reset[0]) begin
        void'(stream.pop_front());
        void'(stream_reset.pop_front());
        rst = 1'b1;
        reset_left = 3;
        in_valid = 1'b0;
      end else begin
        in_valid = stream.size() != 0 && (steady || $urandom_range(99, 0) < 85);
        in_pair = stream.size() != 0 ? stream[0] : '0;
      end
    end
  end

  // batch control: grants after a random delay, takes drops
  int   grant_wait;
  bit   requested;
  int   begin_sequence;

  typedef struct {
    bit ended;
    int sequence_number;
    int reason;
    int rows [$];
    int sizes [$];
  } event_t;

  // rows taken by the cursor engine model since the last batch_start
  int current_rows [$];
  int current_sizes [$];

  event_t events [$];

  always @(negedge clk) begin
    batch_grant = 1'b0;
    if (rst) begin
      requested = 1'b0;
      batch_drop_ready = 1'b0;
    end else begin
      if (batch_begin && !requested) begin
        requested = 1'b1;
        grant_wait = steady ? 0 : $urandom_range(20, 0);
        begin_sequence = int'(batch_begin_sequence);
      end
      if (requested && batch_begin) begin
        check(int'(batch_begin_sequence) == begin_sequence, "batch_begin_sequence changed while requesting");
        if (grant_wait == 0) begin
          batch_grant = 1'b1;
          requested = 1'b0;
        end else grant_wait--;
      end else if (requested && !batch_begin) requested = 1'b0;

      batch_drop_ready = batch_drop && (steady || $urandom_range(1, 0) == 1);
      if (batch_drop && batch_drop_ready)
        events.push_back('{1'b0, int'(batch_drop_sequence), int'(batch_drop_reason), '{}, '{}});
      if (batch_end) events.push_back('{1'b1, begin_sequence, 0, current_rows, current_sizes});
    end
  end

  // cursor engine: running cursors, offsets three cycles after the group, bases after rows_done
  int          cursor [256];
  int          base [256];
  int          bases_due;
  bit          bases_pending;
  int          bases_loaded = -1;
  bit          last_group_taken;
  logic [3:0]  offset_due_valid [$];
  logic [3:0][16:0] offset_due [$];
  int          offset_due_cycle [$];

  always @(negedge clk) begin
    base_write = 1'b0;
    if (rst || batch_start) begin
      for (int p = 0; p < 256; p++) cursor[p] = 0;
      bases_valid = 1'b0;
      bases_pending = 1'b0;
      bases_loaded = -1;
      offset_due_valid.delete();
      offset_due.delete();
      offset_due_cycle.delete();
      current_rows.delete();
      current_sizes.delete();
    end

    offset_valid = 4'b0;
    if (offset_due_cycle.size() != 0 && offset_due_cycle[0] == cycle) begin
      offset_valid = offset_due_valid.pop_front();
      offset = offset_due.pop_front();
      void'(offset_due_cycle.pop_front());
    end

    // rows_done follows exactly the group flagged last
    if (!rst && !batch_start)
      check(rows_done == last_group_taken, $sformatf("rows_done %b after a group taken with row_last %b", rows_done, last_group_taken));
    row_ready = !rst && (steady || $urandom_range(99, 0) < 75);
    last_group_taken = row_ready && row_valid != 4'b0 && row_last;
    if (row_ready && row_valid != 4'b0) begin
      logic [3:0][16:0] offsets;
      for (int i = 0; i < 4; i++) begin
        offsets[i] = '0;
        if (row_valid[i]) begin
          offsets[i] = 17'(cursor[row_partition[i]]);
          cursor[row_partition[i]] += int'(row_size[i]);
          current_rows.push_back(int'(row_partition[i]));
          current_sizes.push_back(int'(row_size[i]));
        end
      end
      offset_due_valid.push_back(row_valid);
      offset_due.push_back(offsets);
      offset_due_cycle.push_back(cycle + 3);
    end

    if (rows_done) begin
      bases_pending = 1'b1;
      bases_due = cycle + 40;
    end
    if (bases_pending && cycle >= bases_due && offset_due_cycle.size() == 0) begin
      int total;
      total = 0;
      for (int p = 0; p < 256; p++) begin
        base[p] = total;
        total += (cursor[p] + 7) / 8 * 8;
      end
      bases_pending = 1'b0;
      bases_loaded = 0;
      oversize = total > 65536;
    end

    // the scatter lanes' base tables take a row of four a cycle, then the bases are valid
    if (bases_loaded == 64) begin
      bases_valid = 1'b1;
      bases_loaded = -1;
    end else if (bases_loaded >= 0) begin
      base_write = 1'b1;
      base_group = 6'(bases_loaded);
      for (int i = 0; i < 4; i++) base_words[i] = 13'(base[4 * bases_loaded + i] / 8);
      bases_loaded++;
    end
  end

  // crossbar: takes the four chunks when ready, every byte into the image
  byte unsigned image [65536];
  bit           written [65536];
  int           chunk_errors;

  task automatic clear_image();
    for (int a = 0; a < 65536; a++) begin
      image[a] = 8'h00;
      written[a] = 1'b0;
    end
    chunk_errors = 0;
  endtask

  always @(negedge clk) begin
    if (rst) clear_image();
    crossbar_ready = !rst && (steady || $urandom_range(99, 0) < 80);
    if (crossbar_ready)
      for (int i = 0; i < 4; i++)
        if (chunk[i].valid) begin
          if (chunk[i].length == 3'd0 || chunk[i].length > 3'd4 || int'(chunk[i].address) + int'(chunk[i].length) > 65536)
            chunk_errors++;
          else
            for (int n = 0; n < int'(chunk[i].length); n++) begin
              logic [15:0] a;
              a = chunk[i].address + 16'(n);
              if (written[a]) chunk_errors++;
              written[a] = 1'b1;
              image[a] = chunk[i].data[8*n +: 8];
            end
        end
  end

  // cycles of each batch
  int first_taken, last_taken;

  always @(posedge clk) begin
    if (steady && (batch_end || (batch_drop && batch_drop_ready)))
      $display("- cycles %s batch %0d: %0d, %0d after the last pair", case_name,
               batch_end ? begin_sequence : int'(batch_drop_sequence), cycle - first_taken, cycle - last_taken);
    if (in_valid && in_ready && in_pair.first) first_taken = cycle;
    if (in_valid && in_ready && in_pair.last) last_taken = cycle;
  end

  // compare one outcome with the next event
  task automatic judge(input int index);
    event_t got;
    outcome_t want;
    int waited;
    string name;
    want = outcomes[index];
    name = $sformatf("batch %0d", want.sequence_number);
    waited = 0;
    while (events.size() == 0 && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    if (events.size() == 0) begin
      check(1'b0, $sformatf("%s: no end or drop within 200,000 cycles", name));
      return;
    end
    got = events.pop_front();
    check(got.sequence_number == want.sequence_number && got.ended == want.ended && got.reason == want.reason,
          $sformatf("%s: got end %b sequence %0d reason %0d, expected end %b sequence %0d reason %0d", name,
                    got.ended, got.sequence_number, got.reason, want.ended, want.sequence_number, want.reason));
    if (want.ended && got.ended) begin
      int misses, expected_bytes, written_bytes;
      misses = 0;
      expected_bytes = 0;
      written_bytes = 0;
      check(chunk_errors == 0, $sformatf("%s: %0d chunk bytes out of range or written twice", name, chunk_errors));
      foreach (row_address_of[index][r]) begin
        int address;
        address = row_address_of[index][r];
        foreach (row_bytes_of[index][r][n]) begin
          expected_bytes++;
          if (!written[address + n] || image[address + n] != row_bytes_of[index][r][n]) begin
            misses++;
            if (misses <= 4)
              check(1'b0, $sformatf("%s: row %0d byte %0d at %0d is %h%s, expected %h", name, r, n, address + n,
                                    image[address + n], written[address + n] ? "" : " (not written)",
                                    row_bytes_of[index][r][n]));
          end
        end
      end
      for (int a = 0; a < 65536; a++) written_bytes += int'(written[a]);
      check(misses == 0, $sformatf("%s: %0d of %0d row bytes differ", name, misses, expected_bytes));
      check(written_bytes == expected_bytes,
            $sformatf("%s: %0d bytes written, the rows hold %0d", name, written_bytes, expected_bytes));

      // rows given to the cursor engine
      check(got.rows.size() == want.rows, $sformatf("%s: %0d rows to the cursor engine, %0d expected", name,
                                                     got.rows.size(), want.rows));
      for (int r = 0; r < got.rows.size() && r < want.rows; r++)
        if (got.rows[r] != row_partition_of[index][r] || got.sizes[r] != row_size_of[index][r]) begin
          check(1'b0, $sformatf("%s: row %0d partition %0d size %0d, expected %0d and %0d", name, r, got.rows[r],
                                got.sizes[r], row_partition_of[index][r], row_size_of[index][r]));
          break;
        end
    end
    clear_image();
  endtask

  initial begin : main
    string path;
    int index;
    if (!$value$plusargs("cases=%s", path)) $fatal(1, "no +cases= file");
    load(path);
    rst = 1'b1;
    clear_image();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    index = 0;
    foreach (case_names[c]) begin
      begin_case(case_names[c]);
      for (int n = 0; n < case_outcomes[c]; n++) begin
        judge(index);
        index++;
      end
      end_case();
    end

    begin_case("stream fully taken, nothing left over");
    repeat (200) @(negedge clk);
    check(stream.size() == 0, $sformatf("%0d pairs not taken", stream.size()));
    check(events.size() == 0, $sformatf("%0d events beyond the expected ones", events.size()));
    check(!batch_begin && !batch_drop, "batch request or drop still raised");
    check(resets_done == 2, $sformatf("%0d resets applied, 2 expected", resets_done));
    end_case();

    finish_report();
  end

  initial begin
    wait (cycle >= 3_000_000);
    $display("MISS time-out after 3,000,000 cycles");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
