// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
// lint does not follow reads of class members, and integer row fields are cut to the port widths
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
module tb_cursor;
  import c2r_pkg::*;

  `include "check.svh"

  logic                        clk;
  logic                        rst;
  logic                        batch_start;
  logic [LANES-1:0]            row_valid;
  logic [LANES-1:0][7:0]       row_partition;
  logic [LANES-1:0][16:0]      row_size;
  logic                        row_ready;
  logic                        rows_done;
  logic                        row_last;
  logic [LANES-1:0]            offset_valid;
  logic [LANES-1:0][16:0]      offset;
  logic [LANES-1:0]            block_valid;
  logic [LANES-1:0][7:0]       block_partition;
  block_entry_t [LANES-1:0]    block_entry;
  logic                        bases_valid;
  logic                        oversize;
  logic                        base_write;
  logic [5:0]                  base_group;
  logic [LANES-1:0][12:0]      base_words;
  logic [LANES-1:0][7:0]       base_partition;
  logic [LANES-1:0][15:0]      base;

  initial clk = 1'b0;
  always #5 clk = !clk;

  cursor_engine dut (
    .core_clk (clk),
    .rst, .batch_start,
    .row_valid, .row_partition, .row_size, .row_last, .row_ready, .rows_done,
    .offset_valid, .offset,
    .block_valid, .block_partition, .block_entry,
    .bases_valid, .oversize,
    .base_write, .base_group, .base_words
  );

  // a scatter lane's base table, written as the lanes' copies are, one read a port
  logic [LANES-1:0][12:0] base_table [MAX_PARTS / LANES];

  always @(posedge clk) begin
    if (base_write) base_table[base_group] <= base_words;
    for (int r = 0; r < LANES; r++) base[r] <= {base_table[base_partition[r][7:2]][base_partition[r][1:0]], 3'b000};
  end

  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  // readout length, from the rows taken since the last readout or scrub
  int highest_group;
  int drops_in_row;
  int last_groups;
  int block_groups [$];
  int base_groups [$];

  always @(posedge clk) begin
    if (rst) begin
      highest_group = 0;
      drops_in_row = 0;
      last_groups = MAX_PARTS / LANES;
      block_groups.delete();
      base_groups.delete();
    end else begin
      bit ended;
      if (row_ready && row_valid[0])
        for (int i = 0; i < LANES; i++)
          if (row_valid[i] && int'(row_partition[i]) / LANES > highest_group)
            highest_group = int'(row_partition[i]) / LANES;
      ended = row_ready && (rows_done || row_valid[0] && row_last);
      if (ended || row_ready && batch_start && drops_in_row == 3) begin
        last_groups = highest_group + 1;
        if (ended) begin
          block_groups.push_back(last_groups);
          base_groups.push_back(last_groups);
        end
        highest_group = 0;
        drops_in_row = 0;
      end else if (row_ready && batch_start) drops_in_row++;
    end
  end

  // expected results of one batch, from the sequential definition
  class batch_record;
    string name;
    longint total [MAX_PARTS];
    int     rows [MAX_PARTS];
    longint start_word [MAX_PARTS];
    bit     too_large;
    int     done_cycle;
    int     groups;
    bit     full_read;
    int     entries_seen;
    bit     entry_seen [MAX_PARTS];

    function new(input string batch_name);
      name = batch_name;
      for (int p = 0; p < MAX_PARTS; p++) begin
        total[p] = 0;
        rows[p] = 0;
        entry_seen[p] = 1'b0;
      end
      entries_seen = 0;
      groups = 0;
      full_read = 1'b1;
    endfunction

    function void close();
      longint run;
      run = 0;
      too_large = 1'b0;
      for (int p = 0; p < MAX_PARTS; p++) begin
        start_word[p] = run;
        run += (total[p] + 7) / 8;
        if (total[p] > 65536) too_large = 1'b1;
      end
      if (run > 8192) too_large = 1'b1;
    endfunction
  endclass

  typedef struct {
    int  value;
    int  due;
    bit  known;
  } offset_expect_t;

  offset_expect_t expected_offsets [$];
  batch_record    block_batches [$];
  batch_record    base_batches [$];

  // offsets, in row order on contiguous lanes
  always @(negedge clk) begin
    if (rst) expected_offsets.delete();
    else begin
      bit gap;
      gap = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (offset_valid[i]) begin
          offset_expect_t want;
          check(!gap, $sformatf("offset_valid %b not contiguous from lane 0", offset_valid));
          if (expected_offsets.size() == 0) begin
            check(1'b0, $sformatf("offset on lane %0d at cycle %0d with no row outstanding", i, cycle));
            continue;
          end
          want = expected_offsets.pop_front();
          check(cycle == want.due, $sformatf("offset at cycle %0d, due at %0d", cycle, want.due));
          if (want.known)
            check(int'(offset[i]) == want.value,
                  $sformatf("%s: lane %0d offset %0d, want %0d", case_name, i, offset[i], want.value));
        end else gap = 1'b1;
      end
      if (expected_offsets.size() != 0 && expected_offsets[0].due < cycle) begin
        check(1'b0, $sformatf("offset due at cycle %0d never came", expected_offsets[0].due));
        void'(expected_offsets.pop_front());
      end
    end
  end

  // block table entries
  always @(negedge clk) begin
    if (rst) block_batches.delete();
    else if (block_valid != '0) begin
      if (block_batches.size() == 0) check(1'b0, $sformatf("block entry at cycle %0d with no batch", cycle));
      else begin
        batch_record batch;
        batch = block_batches[0];
        if (batch.groups == 0) batch.groups = block_groups.size() != 0 ? block_groups.pop_front() : MAX_PARTS / LANES;
        check(cycle >= batch.done_cycle + 10 && cycle <= batch.done_cycle + 9 + batch.groups,
              $sformatf("%s: block entries at t+%0d, readout of %0d groups", batch.name,
                        cycle - batch.done_cycle, batch.groups));
        for (int i = 0; i < LANES; i++) begin
          int p;
          check(block_valid[i], $sformatf("block_valid %b, not all four lanes", block_valid));
          p = int'(block_partition[i]);
          check(p % LANES == i, $sformatf("partition %0d on lane %0d", p, i));
          check(!batch.entry_seen[p], $sformatf("%s: partition %0d entry written twice", batch.name, p));
          batch.entry_seen[p] = 1'b1;
          batch.entries_seen++;
          if (!batch.too_large) begin
            check(int'(block_entry[i].rows) == batch.rows[p] && longint'(block_entry[i].bytes) == batch.total[p],
                  $sformatf("%s: partition %0d entry rows %0d bytes %0d, want %0d and %0d", batch.name, p,
                            block_entry[i].rows, block_entry[i].bytes, batch.rows[p], batch.total[p]));
            check(longint'(block_entry[i].start_word) == batch.start_word[p] % 8192,
                  $sformatf("%s: partition %0d start word %0d, want %0d", batch.name, p,
                            block_entry[i].start_word, batch.start_word[p]));
          end
        end
        if (batch.entries_seen == LANES * batch.groups) begin
          for (int p = 0; p < MAX_PARTS; p++)
            check(batch.rows[p] == 0 || batch.entry_seen[p],
                  $sformatf("%s: partition %0d has rows and no block entry", batch.name, p));
          void'(block_batches.pop_front());
        end
      end
    end
  end

  // bases: the flag, then reads on all four ports while it stays high
  logic bases_before;
  int   base_checks;

  initial begin : base_reader
    base_partition = '0;
    bases_before = 1'b0;
    forever begin
      @(negedge clk);
      if (!rst && bases_valid && !bases_before) begin
        if (base_batches.size() == 0) check(1'b0, "bases_valid with no batch");
        else begin
          batch_record batch;
          int reads;
          int groups;
          batch = base_batches.pop_front();
          groups = base_groups.size() != 0 ? base_groups.pop_front() : MAX_PARTS / LANES;
          check(cycle == batch.done_cycle + 10 + groups,
                $sformatf("%s: bases_valid at t+%0d, want t+%0d", batch.name, cycle - batch.done_cycle, 10 + groups));
          check(oversize == batch.too_large, $sformatf("%s: oversize %b, want %b", batch.name, oversize, batch.too_large));
          reads = batch.full_read ? LANES * groups : groups;
          for (int k = 0; k <= reads && bases_valid; k++) begin
            logic [LANES-1:0][7:0] asked;
            asked = base_partition;
            if (k < reads)
              for (int r = 0; r < LANES; r++)
                base_partition[r] = batch.full_read ? 8'((k * 37 + r * 64 + 5) % (LANES * groups))
                                                    : 8'(4 * k + (k + r) % LANES);
            check(oversize == batch.too_large, $sformatf("%s: oversize changed while bases_valid was high", batch.name));
            if (k > 0 && !batch.too_large)
              for (int r = 0; r < LANES; r++) begin
                check(longint'(base[r]) == (8 * batch.start_word[asked[r]]) % 65536,
                      $sformatf("%s: port %0d base of partition %0d is %0d, want %0d", batch.name, r,
                                asked[r], base[r], 8 * batch.start_word[asked[r]]));
                base_checks++;
              end
            @(negedge clk);
          end
        end
      end
      bases_before = bases_valid;
    end
  end

  // feeding rows
  typedef struct {
    int partition;
    int size;
  } row_t;

  row_t        rows [$];
  batch_record current;
  int          bubble_percent;
  int          done_delay;

  task automatic idle_lanes();
    row_valid = '0;
    row_partition = '0;
    row_size = '0;
    row_last = 1'b0;
  endtask

  task automatic start_batch(input string name);
    batch_start = 1'b1;
    @(negedge clk);
    batch_start = 1'b0;
    current = new(name);
  endtask

  // offer every row of the batch, then rows_done
  task automatic feed(input bit wait_ready);
    int n;
    int waited;
    bit flag_last;
    n = 0;
    waited = 0;
    flag_last = below(2) == 1;
    while (!row_ready && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (wait_ready) check(row_ready, "row_ready not high 200 cycles after batch_start");
    while (n < rows.size()) begin
      int count;
      if (below(100) < bubble_percent) begin
        idle_lanes();
        @(negedge clk);
        continue;
      end
      count = rows.size() - n < LANES ? rows.size() - n : LANES;
      idle_lanes();
      for (int i = 0; i < count; i++) begin
        row_valid[i] = 1'b1;
        row_partition[i] = 8'(rows[n + i].partition);
        row_size[i] = 17'(rows[n + i].size);
      end
      // a last group with no delay is flagged either way, by row_last or by rows_done
      rows_done = n + count == rows.size() && done_delay == 0 && !flag_last;
      row_last = n + count == rows.size() && done_delay == 0 && flag_last;
      if (row_ready) begin
        for (int i = 0; i < count; i++) begin
          offset_expect_t want;
          int p;
          p = rows[n + i].partition;
          want.value = int'(current.total[p]);
          want.known = current.total[p] < 131072;
          want.due = cycle + 6;
          expected_offsets.push_back(want);
          current.total[p] += longint'(rows[n + i].size);
          current.rows[p]++;
        end
        n += count;
        if (rows_done || row_last) current.done_cycle = cycle;
      end
      @(negedge clk);
    end
    idle_lanes();
    if (done_delay != 0) begin
      repeat (done_delay - 1) @(negedge clk);
      rows_done = 1'b1;
      current.done_cycle = cycle;
      @(negedge clk);
    end
    rows_done = 1'b0;
    current.close();
    block_batches.push_back(current);
    base_batches.push_back(current);
  endtask

  // wait until every result of the batches fed so far has been checked
  task automatic drain(input string what);
    int waited;
    waited = 0;
    while ((block_batches.size() != 0 || base_batches.size() != 0 || expected_offsets.size() != 0 ||
            bases_valid && !bases_before) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (300) @(negedge clk);
    check(block_batches.size() == 0 && base_batches.size() == 0 && expected_offsets.size() == 0,
          $sformatf("%s: results outstanding after 2,000 cycles", what));
  endtask

  task automatic run_batch(input string name, input bit full_read);
    start_batch(name);
    current.full_read = full_read;
    feed(1'b1);
  endtask

  // one batch alone, all results checked
  task automatic single(input string name);
    begin_case(name);
    run_batch(name, 1'b1);
    drain(name);
    end_case();
  endtask

  function automatic int below(input int limit);
    return int'($urandom_range(32'(limit - 1), 0));
  endfunction

  function automatic int random_size(input int largest);
    case (below(4))
      0: return 1 + below(16);
      1: return 1 + below(128);
      2: return 1 + below(largest);
      default: return 8 * (1 + below((largest / 8)));
    endcase
  endfunction

  task automatic make_rows(input int count, input int parts, input int largest);
    rows.delete();
    for (int r = 0; r < count; r++) rows.push_back('{partition: below(parts), size: random_size(largest)});
  endtask

  // the first groups of rows, one a cycle with no rows_done, for a batch that is cut
  task automatic offer_groups(input int count);
    for (int g = 0; g < count; g++) begin
      for (int i = 0; i < LANES; i++) begin
        int p;
        p = rows[LANES * g + i].partition;
        row_valid[i] = 1'b1;
        row_partition[i] = 8'(p);
        row_size[i] = 17'(rows[LANES * g + i].size);
        expected_offsets.push_back('{value: int'(current.total[p]), due: cycle + 6, known: 1'b1});
        current.total[p] += longint'(rows[LANES * g + i].size);
        current.rows[p]++;
      end
      @(negedge clk);
    end
  endtask

  // groups given lane by lane (partition or -1 for no row), each followed by its idle cycles
  task automatic scripted(input string name, input int parts [][LANES], input int gaps [], input int delay);
    start_batch(name);
    while (!row_ready) @(negedge clk);
    foreach (parts[g]) begin
      idle_lanes();
      for (int i = 0; i < LANES; i++)
        if (parts[g][i] >= 0) begin
          int p;
          p = parts[g][i];
          row_valid[i] = 1'b1;
          row_partition[i] = 8'(p);
          row_size[i] = 17'(1 << i);
          expected_offsets.push_back('{value: int'(current.total[p]), due: cycle + 6, known: 1'b1});
          current.total[p] += longint'(1 << i);
          current.rows[p]++;
        end
      rows_done = g == parts.size() - 1 && delay == 0;
      if (rows_done) current.done_cycle = cycle;
      @(negedge clk);
      idle_lanes();
      rows_done = 1'b0;
      repeat (gaps[g]) @(negedge clk);
    end
    if (delay != 0) begin
      repeat (delay - 1) @(negedge clk);
      rows_done = 1'b1;
      current.done_cycle = cycle;
      @(negedge clk);
      rows_done = 1'b0;
    end
    current.close();
    block_batches.push_back(current);
    base_batches.push_back(current);
  endtask

  // groups that the readout of the rows in the list must cover
  function automatic int groups_of_rows();
    int top;
    top = 0;
    foreach (rows[r]) if (rows[r].partition / LANES > top) top = rows[r].partition / LANES;
    return top + 1;
  endfunction

  // rows of the listed partitions, then the next batch_start, which drops them
  task automatic drop_rows(input int parts [], input string next, output int ready_after);
    int dropped;
    while (!row_ready) @(negedge clk);
    rows.delete();
    for (int r = 0; r < LANES * ((parts.size() + LANES - 1) / LANES); r++)
      rows.push_back('{partition: parts[r % parts.size()], size: 1 + below(100)});
    offer_groups(rows.size() / LANES);
    idle_lanes();
    dropped = cycle;
    start_batch(next);
    while (!row_ready && cycle < dropped + 200) @(negedge clk);
    ready_after = cycle - dropped;
  endtask

  task automatic check_groups(input int want);
    check(last_groups == want, $sformatf("%s: readout of %0d groups, want %0d", current.name, last_groups, want));
  endtask

  initial begin : main
    rst = 1'b1;
    batch_start = 1'b0;
    rows_done = 1'b0;
    idle_lanes();
    bubble_percent = 0;
    done_delay = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // one partition
    for (int k = 0; k < 3; k++) begin
      int p;
      p = k == 0 ? 0 : k == 1 ? 255 : 77;
      rows.delete();
      for (int r = 0; r < MAX_ROWS; r++) rows.push_back('{partition: p, size: 32});
      single($sformatf("2,048 rows of 32 bytes to partition %0d, exactly 65,536 bytes", p));
    end
    rows.delete();
    for (int r = 0; r < MAX_ROWS; r++) rows.push_back('{partition: 9, size: r == 1000 ? 33 : 32});
    single("2,048 rows to one partition, 65,537 bytes, oversize");
    rows.delete();
    begin
      int left;
      left = 65536;
      for (int r = 0; r < MAX_ROWS - 1; r++) begin
        int size;
        size = 1 + below(60);
        rows.push_back('{partition: 3, size: size});
        left -= size;
      end
      rows.push_back('{partition: 3, size: left});
    end
    single("2,048 rows of random sizes to one partition, exactly 65,536 bytes");
    rows.delete();
    for (int r = 0; r < 1000; r++) rows.push_back('{partition: 4, size: r < 999 ? 65 : 65536 - 999 * 65 - 7});
    rows.push_back('{partition: 5, size: 8});
    single("65,529 bytes in one partition and 8 in the next, 65,544 after rounding, oversize");

    rows.delete();
    rows.push_back('{partition: 0, size: 65536});
    rows.push_back('{partition: 0, size: 65536});
    single("two rows of 65,536 bytes, a 17-bit total that wraps to zero");
    rows.delete();
    for (int r = 0; r < 4; r++) rows.push_back('{partition: 1, size: 40000});
    single("a group of four 40,000-byte rows, the group sum overflows");
    rows.delete();
    rows.push_back('{partition: 2, size: 131071});
    rows.push_back('{partition: 2, size: 10});
    single("saturated row size 17'h1FFFF");
    rows.delete();
    for (int r = 0; r < MAX_ROWS; r++) rows.push_back('{partition: r % 4, size: 128});
    single("four partitions of 65,536 bytes, the 14-bit run wraps");
    rows.delete();
    for (int r = 0; r < MAX_ROWS; r++) rows.push_back('{partition: r % 2, size: 64});
    single("two partitions of 65,536 bytes");
    rows.delete();
    for (int r = 0; r < 256; r++) rows.push_back('{partition: r, size: 256});
    single("256 partitions of 256 bytes, exactly 65,536");
    rows.delete();
    for (int r = 0; r < 256; r++) rows.push_back('{partition: r, size: r == 255 ? 257 : 256});
    single("256 partitions, last one 257 bytes, oversize");

    // partition patterns
    rows.delete();
    for (int r = 0; r < MAX_ROWS; r++) rows.push_back('{partition: r % 2, size: 1 + r % 31});
    single("alternating partitions 0 and 1");
    rows.delete();
    for (int r = 0; r < 999; r++) rows.push_back('{partition: r % 3 == 0 ? 200 : 7, size: 1 + below(60)});
    single("partitions 200, 7, 7 repeating, partial last group");
    for (int n = 1; n <= 7; n++) begin
      rows.delete();
      for (int r = 0; r < n; r++) rows.push_back('{partition: below(2), size: 1 << r % 4});
      single($sformatf("%0d rows, two partitions", n));
    end

    for (int k = 0; k < 3; k++) begin
      int parts;
      parts = k == 0 ? 1 : k == 1 ? 2 : 256;
      for (int t = 0; t < 4; t++) begin
        int count;
        count = t == 0 ? MAX_ROWS : 1 + below(MAX_ROWS);
        make_rows(count, parts, 65536 / count);
        single($sformatf("random sizes, P = %0d, %0d rows", parts, count));
      end
    end

    // bubbles and late rows_done
    bubble_percent = 50;
    for (int t = 0; t < 6; t++) begin
      make_rows(40 + below(400), 1 + t % 3, 100);
      single($sformatf("bubbles between groups, %0d partitions", 1 + t % 3));
    end
    bubble_percent = 0;
    begin_case("every gap of bubbles between groups of two partitions");
    for (int gap = 0; gap < 5; gap++) begin
      start_batch("gaps");
      while (!row_ready) @(negedge clk);
      for (int g = 0; g < 12; g++) begin
        row_t group [LANES];
        for (int i = 0; i < LANES; i++) group[i] = '{partition: (below(2)), size: 1 << i};
        idle_lanes();
        for (int i = 0; i < LANES; i++) begin
          row_valid[i] = 1'b1;
          row_partition[i] = 8'(group[i].partition);
          row_size[i] = 17'(group[i].size);
          expected_offsets.push_back('{value: int'(current.total[group[i].partition]), due: cycle + 6, known: 1'b1});
          current.total[group[i].partition] += longint'(group[i].size);
          current.rows[group[i].partition]++;
        end
        rows_done = g == 11;
        if (rows_done) current.done_cycle = cycle;
        @(negedge clk);
        idle_lanes();
        rows_done = 1'b0;
        repeat ((g % 3 == 2) ? gap : (g % 2) * gap) @(negedge clk);
      end
      current.close();
      block_batches.push_back(current);
      base_batches.push_back(current);
      drain("gaps");
    end
    end_case();

    for (int delay = 1; delay < 5; delay++) begin
      done_delay = delay;
      make_rows(9, 2, 30);
      single($sformatf("rows_done %0d cycles after the last group", delay));
    end
    done_delay = 0;

    // cases found by the model
    begin_case("model case: two rows of partition 0 on lanes 0 and 1, then rows_done");
    scripted("writer lane", '{'{0, 0, -1, -1}}, '{0}, 0);
    drain("writer lane");
    end_case();

    begin_case("model case: a row of p, two idle cycles, then a reader of p");
    for (int p = 0; p < 4; p++) begin
      scripted("match3 rows", '{'{p, -1, -1, -1}, '{p, p, -1, -1}}, '{2, 0}, 0);
      drain("match3 rows");
      for (int delay = 1; delay < 4; delay++) begin
        scripted("match3 readout", '{'{p, -1, -1, -1}, '{p, p, -1, -1}}, '{0, 0}, delay);
        drain("match3 readout");
      end
    end
    end_case();

    begin_case("model case: adjacent groups A and B with p, one idle cycle, then a reader of p");
    for (int gap = 1; gap < 3; gap++) begin
      scripted("match2 over match3", '{'{1, 2, 1, 3}, '{1, 1, 0, 2}, '{1, 0, 1, 1}}, '{0, gap, 0}, 0);
      drain("match2 over match3");
    end
    end_case();

    begin_case("model case: batch_start as soon as idle, rows in partitions 252 to 255");
    start_batch("last partitions");
    for (int t = 0; t < 3; t++) begin
      int done;
      rows.delete();
      for (int r = 0; r < 64; r++) rows.push_back('{partition: 252 + r % 4, size: 1 + r});
      current.name = $sformatf("last partitions %0d", t);
      current.full_read = 1'b0;
      feed(1'b1);
      done = current.done_cycle;
      start_batch("last partitions next");
      while (!row_ready && cycle < done + 200) @(negedge clk);
    end
    rows.delete();
    rows.push_back('{partition: 255, size: 3});
    current.full_read = 1'b1;
    feed(1'b1);
    drain("last partitions");
    end_case();

    // batches back to back, each batch_start right after rows_done
    begin_case("back-to-back batches clear the cursors");
    start_batch("back-to-back");
    for (int t = 0; t < 12; t++) begin
      int done;
      make_rows(t % 3 == 0 ? 1 + below(8) : 1 + below(600), 1 + below(8), 100);
      current.name = $sformatf("back-to-back %0d", t);
      current.full_read = 1'b0;
      feed(1'b1);
      done = current.done_cycle;
      start_batch("next");
      while (!row_ready && cycle < done + 200) @(negedge clk);
      check(cycle == done + 9 + last_groups,
            $sformatf("row_ready for the next batch at t+%0d, want t+%0d", cycle - done, 9 + last_groups));
    end
    rows.delete();
    rows.push_back('{partition: 1, size: 1});
    current.name = "back-to-back last";
    current.full_read = 1'b1;
    feed(1'b1);
    drain("back-to-back");
    end_case();

    // the next batch_start drops a batch before its rows_done, five times in a row
    begin_case("five dropped batches in mid-traffic, then a batch of the same partitions");
    start_batch("dropped");
    for (int drop = 1; drop <= 5; drop++) begin
      int dropped;
      while (!row_ready) @(negedge clk);
      make_rows(4 * (20 + below(80)), 256, 300);
      for (int g = 0; g < rows.size() / LANES; g++) begin
        for (int i = 0; i < LANES; i++) begin
          int p;
          p = rows[4 * g + i].partition;
          row_valid[i] = 1'b1;
          row_partition[i] = 8'(p);
          row_size[i] = 17'(rows[4 * g + i].size);
          expected_offsets.push_back('{value: int'(current.total[p]), due: cycle + 6, known: 1'b1});
          current.total[p] += longint'(rows[4 * g + i].size);
        end
        @(negedge clk);
      end
      idle_lanes();
      dropped = cycle;
      start_batch(drop == 5 ? "after the dropped batches" : "dropped");
      while (!row_ready && cycle < dropped + 200) @(negedge clk);
      check(cycle == dropped + (drop == 4 ? 9 + last_groups : 8),
            $sformatf("row_ready after drop %0d at t+%0d, want t+%0d", drop, cycle - dropped,
                      drop == 4 ? 9 + last_groups : 8));
    end
    make_rows(600, 256, 300);
    feed(1'b1);
    drain("after the dropped batches");
    end_case();

    // reset in mid-traffic
    begin_case("reset in mid-traffic, then a batch in the first cycle after it");
    make_rows(2000, 16, 30);
    start_batch("before reset");
    while (!row_ready) @(negedge clk);
    for (int g = 0; g < 100; g++) begin
      for (int i = 0; i < LANES; i++) begin
        int p;
        p = rows[4 * g + i].partition;
        row_valid[i] = 1'b1;
        row_partition[i] = 8'(p);
        row_size[i] = 17'(rows[4 * g + i].size);
        expected_offsets.push_back('{value: int'(current.total[p]), due: cycle + 6, known: 1'b1});
        current.total[p] += longint'(rows[4 * g + i].size);
      end
      @(negedge clk);
    end
    rst = 1'b1;
    idle_lanes();
    @(negedge clk);
    check(!row_ready, "row_ready high in reset");
    repeat (2) @(negedge clk);
    rst = 1'b0;
    make_rows(300, 5, 100);
    begin
      int released;
      released = cycle;
      start_batch("after reset");
      while (!row_ready && cycle < released + 200) @(negedge clk);
      check(cycle == released + 72, $sformatf("row_ready after reset at r+%0d, want r+72", cycle - released));
    end
    feed(1'b1);
    drain("after reset");
    end_case();

    // s6_writer has no reset, so a reset of one cycle leaves one write of the old batch
    begin_case("one-cycle reset in mid-traffic, then a batch in the first cycle after it");
    make_rows(800, 16, 30);
    start_batch("before short reset");
    while (!row_ready) @(negedge clk);
    offer_groups(60);
    rst = 1'b1;
    expected_offsets.delete();
    idle_lanes();
    @(negedge clk);
    rst = 1'b0;
    make_rows(300, 16, 100);
    begin
      int released;
      released = cycle;
      start_batch("after short reset");
      while (!row_ready && cycle < released + 200) @(negedge clk);
      check(cycle == released + 72, $sformatf("row_ready after reset at r+%0d, want r+72", cycle - released));
    end
    feed(1'b1);
    drain("after short reset");
    end_case();

    // the fourth batch_start after three drops comes with rows_done, so a readout
    // runs instead of a scrub and the count of drops in a row starts again
    begin_case("rows_done with the batch_start after three drops, then two more drops");
    start_batch("dropped");
    for (int drop = 1; drop <= 3; drop++) begin
      int dropped;
      while (!row_ready) @(negedge clk);
      make_rows(4 * (10 + below(40)), 256, 300);
      offer_groups(rows.size() / LANES);
      idle_lanes();
      dropped = cycle;
      start_batch("dropped");
      while (!row_ready && cycle < dropped + 200) @(negedge clk);
      check(cycle == dropped + 8, $sformatf("row_ready after drop %0d at t+%0d, want t+8", drop, cycle - dropped));
    end
    begin
      int done;
      make_rows(4 * (10 + below(40)), 256, 300);
      current.name = "ended with the next batch_start";
      offer_groups(rows.size() / LANES - 1);
      for (int i = 0; i < LANES; i++) begin
        int p;
        p = rows[rows.size() - LANES + i].partition;
        row_valid[i] = 1'b1;
        row_partition[i] = 8'(p);
        row_size[i] = 17'(rows[rows.size() - LANES + i].size);
        expected_offsets.push_back('{value: int'(current.total[p]), due: cycle + 6, known: 1'b1});
        current.total[p] += longint'(rows[rows.size() - LANES + i].size);
        current.rows[p]++;
      end
      rows_done = 1'b1;
      batch_start = 1'b1;
      done = cycle;
      current.done_cycle = done;
      current.close();
      block_batches.push_back(current);
      base_batches.push_back(current);
      @(negedge clk);
      rows_done = 1'b0;
      batch_start = 1'b0;
      idle_lanes();
      current = new("dropped after a readout");
      while (!row_ready && cycle < done + 200) @(negedge clk);
      check(cycle == done + 9 + last_groups,
            $sformatf("row_ready after the readout at t+%0d, want t+%0d", cycle - done, 9 + last_groups));
    end
    for (int drop = 1; drop <= 2; drop++) begin
      int dropped;
      make_rows(4 * (10 + below(40)), 256, 300);
      offer_groups(rows.size() / LANES);
      idle_lanes();
      dropped = cycle;
      start_batch(drop == 2 ? "after the readout and two drops" : "dropped after a readout");
      while (!row_ready && cycle < dropped + 200) @(negedge clk);
      check(cycle == dropped + 8,
            $sformatf("row_ready after drop %0d past the readout at t+%0d, want t+8", drop, cycle - dropped));
    end
    make_rows(600, 256, 300);
    feed(1'b1);
    drain("after the readout and two drops");
    end_case();

    // readout length
    begin_case("few partitions after a batch with many");
    rows.delete();
    for (int r = 0; r < 512; r++) rows.push_back('{partition: 255 - r % 256, size: 1 + below(100)});
    run_batch("P = 256", 1'b1);
    check_groups(64);
    for (int parts = 1; parts <= 13; parts += 4) begin
      make_rows(48, parts, 200);
      run_batch($sformatf("P = %0d after P = 256", parts), 1'b1);
      check_groups(groups_of_rows());
    end
    drain("few partitions");
    end_case();

    begin_case("last group of a batch in a higher group than every earlier one");
    for (int delay = 0; delay < 2; delay++) begin
      scripted("last group high", '{'{0, 1, -1, -1}, '{2, 77, 3, 77}}, '{0, 0}, delay);
      check_groups(20);
      drain("last group high");
    end
    end_case();

    begin_case("a dropped batch in high groups, then short batches through four generations");
    start_batch("dropped high");
    begin
      int ready_after;
      drop_rows('{200, 201, 202, 203, 9}, "short after the drop", ready_after);
      check(ready_after == 8, $sformatf("row_ready after the drop at t+%0d, want t+8", ready_after));
    end
    make_rows(24, 2, 100);
    feed(1'b1);
    check_groups(51);
    for (int t = 0; t < 5; t++) begin
      start_batch($sformatf("short %0d", t));
      make_rows(12, 1, 100);
      feed(1'b1);
      check_groups(1);
    end
    start_batch("high partitions again");
    rows.delete();
    for (int r = 0; r < 40; r++) rows.push_back('{partition: r % 3 == 0 ? 0 : 200 + r % 4, size: 1 + below(100)});
    feed(1'b1);
    check_groups(51);
    drain("high partitions again");
    end_case();

    begin_case("six drops in high groups through the scrub, then short batches");
    start_batch("dropped");
    for (int drop = 1; drop <= 6; drop++) begin
      int ready_after;
      drop_rows('{40 * drop, 40 * drop + 1, 40 * drop + 7}, "dropped", ready_after);
      if (drop == 4) check_groups(42);
      check(ready_after == (drop == 4 ? 9 + 42 : 8),
            $sformatf("row_ready after drop %0d at t+%0d, want t+%0d", drop, ready_after, drop == 4 ? 9 + 42 : 8));
    end
    current.name = "short after the drops";
    make_rows(12, 1, 100);
    feed(1'b1);
    check_groups(62);
    for (int t = 0; t < 4; t++) begin
      start_batch($sformatf("short %0d after the drops", t));
      make_rows(12, 3, 100);
      feed(1'b1);
      check_groups(1);
    end
    start_batch("dropped partitions again");
    rows.delete();
    for (int r = 0; r < 64; r++) rows.push_back('{partition: 40 * (1 + r % 6) + (r % 2) * 7, size: 1 + below(100)});
    feed(1'b1);
    check_groups(62);
    drain("dropped partitions again");
    end_case();

    begin_case("model case: a drop with rows in partitions 0 and 1, four drops with no rows, then the same partitions");
    start_batch("dropped with rows");
    for (int drop = 1; drop <= 5; drop++) begin
      int ready_after;
      if (drop == 1) drop_rows('{0, 1, 1, 0}, "dropped empty", ready_after);
      else drop_rows('{}, drop == 5 ? "after the empty drops" : "dropped empty", ready_after);
      if (drop == 4) check_groups(1);
      // a drop with no rows in flight restarts at once
      check(ready_after == (drop == 4 ? 10 : drop == 1 ? 8 : 3),
            $sformatf("row_ready after drop %0d at t+%0d, want t+%0d", drop, ready_after,
                      drop == 4 ? 10 : drop == 1 ? 8 : 3));
    end
    rows.delete();
    for (int r = 0; r < 16; r++) rows.push_back('{partition: r % 2, size: 1 + r});
    feed(1'b1);
    check_groups(1);
    drain("after the empty drops");
    end_case();

    begin_case("P = 256 with rows in partition 255 only, then P = 4");
    rows.delete();
    for (int r = 0; r < 9; r++) rows.push_back('{partition: 255, size: 1 + below(100)});
    run_batch("partition 255", 1'b1);
    check_groups(64);
    make_rows(30, 4, 100);
    run_batch("P = 4 after partition 255", 1'b1);
    check_groups(1);
    drain("P = 256 then P = 4");
    end_case();

    begin_case("base reads checked");
    check(base_checks > 10000, $sformatf("only %0d base reads checked", base_checks));
    end_case();

    finish_report();
  end

  initial begin
    wait (cycle >= 1_000_000);
    $display("MISS time-out after 1,000,000 cycles");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
