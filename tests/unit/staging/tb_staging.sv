// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
module tb_staging;
  import c2r_pkg::*;

  `include "check.svh"

  typedef chunk_t [LANES-1:0] set_t;

  logic             clk;
  logic             rst;
  logic             fill_half;
  chunk_t           chunk [LANES];
  logic             crossbar_ready, crossbar_idle;
  bank_read_t       bank_read [BANKS];
  bank_data_t       bank_data [BANKS];
  logic             sweep_start, sweep_half;
  logic [8:0]       sweep_top;
  logic [BANKS-1:0] sweep_busy;
  logic [BANKS-1:0] read_error, read_error_uncorrectable, read_error_half;
  logic [8:0]       read_error_word [BANKS];

  logic set_done;
  logic crossbar_hold;

  initial clk = 1'b0;
  always #5 clk = !clk;

  staging_memory dut (
    .clk, .rst,
    .fill_half, .chunk, .crossbar_ready, .crossbar_idle,
    .crossbar_hold, .set_done,
    .bank_read, .bank_data,
    .sweep_start, .sweep_half, .sweep_top, .sweep_busy,
    .read_error, .read_error_uncorrectable, .read_error_half, .read_error_word
  );

  // bank map, one equation per bank bit
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] map_bank(input int word);
    logic [12:0] w;
    w = 13'(word);
    return {w[3] ^ w[6] ^ w[9], w[2] ^ w[5] ^ w[8], w[1] ^ w[4] ^ w[11], w[0] ^ w[7] ^ w[10] ^ w[12]};
  endfunction

  // staging word held in bank word x of bank b
  function automatic int word_at(input int bank, input int x);
    logic [3:0] low;
    low = 4'(bank) ^ map_bank(x << 4);
    return (x << 4) | int'(low);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Hsiao columns by the rule of the staging memory chapter
  logic [7:0] column [64];

  initial begin : matrix
    automatic int next = 0;
    for (int value = 0; value < 256 && next < 56; value++)
      if ($countones(value) == 3) begin
        column[next] = 8'(value);
        next = next + 1;
      end
    column[56] = 8'h1F;
    column[57] = 8'h3E;
    column[58] = 8'h7C;
    column[59] = 8'hF8;
    column[60] = 8'hF1;
    column[61] = 8'hE3;
    column[62] = 8'hC7;
    column[63] = 8'h8F;
  end

  function automatic logic [7:0] reference_check(input logic [63:0] data);
    logic [7:0] bits;
    bits = '0;
    for (int i = 0; i < 64; i++) if (data[i]) bits ^= column[i];
    return bits;
  endfunction

  // reference image of both halves
  byte unsigned image [2][65536];
  bit           written [2][65536];

  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  // writes owed by each set taken, by bank in take order
  typedef struct {
    int   word;
    logic half;
    int   set;
  } owed_t;

  owed_t owed [BANKS][$];
  int    set_writes_left [$];
  int    set_last_write [$];
  int    set_done_cycle [$];
  int    set_done_count, early_set_done;

  // bank write monitor
  int writes_seen, full_writes_seen, stray_writes;
  int set_writes [$];
  int done_writes, sets_done, held_writes;
  logic [3:0] hold_window;
  int writes_to_bank [BANKS];
  int first_write_cycle;

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_t write;
      write = dut.bank_write[b];
      if (!rst && write.valid) begin
        int w;
        bit good;
        w = word_at(b, int'(write.word));
        good = write.mask != 8'h00;
        for (int l = 0; l < 8; l++)
          if (write.mask[l])
            good &= written[write.half][8*w + l] && write.data[8*l +: 8] == image[write.half][8*w + l];
        if (!good) begin
          stray_writes++;
          if (stray_writes <= 8)
            $display("note: bank %0d write half %0d word %0d (staging word %0d) mask %h data %h not in the reference",
                     b, write.half, write.word, w, write.mask, write.data);
        end
        for (int n = 0; n < owed[b].size(); n++)
          if (owed[b][n].word == w && owed[b][n].half == write.half) begin
            set_writes_left[owed[b][n].set]--;
            set_last_write[owed[b][n].set] = cycle;
            owed[b].delete(n);
            break;
          end
        writes_seen++;
        writes_to_bank[b]++;
        if (write.mask == 8'hFF) full_writes_seen++;
        if (first_write_cycle < 0) first_write_cycle = cycle;
        if (hold_window[1]) held_writes++;
      end
    end

    // a set is done at the earliest in the cycle its last write reaches the bank
    if (rst) set_writes.delete();
    else if (set_done) begin
      check(set_writes.size() != 0, "set_done with no set outstanding");
      if (set_writes.size() != 0) done_writes += set_writes.pop_front();
      check(writes_seen >= done_writes,
            $sformatf("set_done after %0d bank writes, the sets done have %0d", writes_seen, done_writes));
      sets_done++;
    end

    // a write popped in cycle t reaches the bank in t+2, and the hold set in
    // cycle t-1 stops that pop
    hold_window = {crossbar_hold, hold_window[3:1]};
  end

  // largest count of each write queue since the last clear
  int queue_peak [BANKS];
  int hold_release = -1;

  always @(negedge clk) begin
    if (cycle == hold_release) crossbar_hold = 1'b0;
    for (int b = 0; b < BANKS; b++)
      if (!rst && int'(dut.crossbar.queue_count[b]) > queue_peak[b]) queue_peak[b] = int'(dut.crossbar.queue_count[b]);
  end

  // egress read capture
  bank_data_t captured [BANKS][$];
  int         captured_cycle [BANKS][$];
  int         read_events;

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_data[b].valid) begin
        captured[b].push_back(bank_data[b]);
        captured_cycle[b].push_back(cycle);
      end
      if (read_error[b]) read_events++;
    end
  end

  // error events with their details
  typedef struct {
    int   bank;
    logic half;
    int   word;
    logic uncorrectable;
  } error_event_t;

  error_event_t error_events [$];

  always @(negedge clk)
    for (int b = 0; b < BANKS; b++)
      if (!rst && read_error[b])
        error_events.push_back('{b, read_error_half[b], int'(read_error_word[b]), read_error_uncorrectable[b]});

  // expected writes of the sets taken
  int expected_writes, expected_full_writes;
  int expected_to_bank [BANKS];
  int sets_taken, ready_low_cycles, take_cycle;

  // set_done belongs to the oldest set not yet done
  always @(negedge clk)
    if (!rst && set_done) begin
      if (set_done_count >= sets_taken) early_set_done++;
      else set_done_cycle[set_done_count] = cycle;
      set_done_count++;
    end

  task automatic reset_counts();
    writes_seen = 0;
    full_writes_seen = 0;
    stray_writes = 0;
    expected_writes = 0;
    expected_full_writes = 0;
    sets_taken = 0;
    ready_low_cycles = 0;
    first_write_cycle = -1;
    done_writes = 0;
    sets_done = 0;
    held_writes = 0;
    set_writes.delete();
    for (int b = 0; b < BANKS; b++) begin
      writes_to_bank[b] = 0;
      expected_to_bank[b] = 0;
      owed[b].delete();
    end
    set_writes_left.delete();
    set_last_write.delete();
    set_done_cycle.delete();
    set_done_count = 0;
    early_set_done = 0;
  endtask

  function automatic bit any_valid(input set_t set);
    for (int i = 0; i < LANES; i++) if (set[i].valid) return 1'b1;
    return 1'b0;
  endfunction

  // record a taken set in the reference
  task automatic account(input set_t set, input logic half);
    int words [$];
    logic [7:0] masks [$];
    for (int i = 0; i < LANES; i++) begin
      if (!set[i].valid) continue;
      for (int n = 0; n < int'(set[i].length); n++) begin
        int address, w, k;
        address = int'(set[i].address) + n;
        check(address < 65536, $sformatf("planned chunk past the half at %0d", address));
        check(!written[half][address], $sformatf("plan writes byte %0d of half %0d twice", address, half));
        image[half][address] = set[i].data[8*n +: 8];
        written[half][address] = 1'b1;
        w = address / 8;
        k = -1;
        foreach (words[j]) if (words[j] == w) k = j;
        if (k < 0) begin
          words.push_back(w);
          masks.push_back(8'h00);
          k = words.size() - 1;
        end
        masks[k][address % 8] = 1'b1;
      end
    end
    expected_writes += words.size();
    set_writes.push_back(words.size());
    foreach (words[j]) begin
      owed[map_bank(words[j])].push_back('{words[j], half, sets_taken});
      expected_to_bank[map_bank(words[j])]++;
      if (masks[j] == 8'hFF) expected_full_writes++;
    end

    set_writes_left.push_back(words.size());
    set_last_write.push_back(-1);
    set_done_cycle.push_back(-1);
  endtask

  // present a set until it is taken; the crossbar samples it at the next rising edge
  task automatic present(input set_t set);
    bit taking;
    for (int i = 0; i < LANES; i++) chunk[i] = set[i];
    if (!any_valid(set)) begin
      @(negedge clk);
      return;
    end
    forever begin
      taking = crossbar_ready;
      if (!taking) ready_low_cycles++;
      @(negedge clk);
      if (taking) break;
    end
    account(set, fill_half);
    sets_taken++;
    take_cycle = cycle - 1;
    check(!crossbar_idle, "crossbar_idle high in the cycle after a set was taken");
    for (int i = 0; i < LANES; i++) chunk[i] = '0;
  endtask

  task automatic run_plan(ref set_t plan [$]);
    foreach (plan[n]) present(plan[n]);
    for (int i = 0; i < LANES; i++) chunk[i] = '0;
  endtask

  // wait for crossbar_idle, then compare the bank writes with the sets taken
  task automatic settle(input string what);
    int waited;
    waited = 0;
    while (!crossbar_idle && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(crossbar_idle, $sformatf("%s: crossbar_idle not high 2000 cycles after the last set", what));
    check(writes_seen == expected_writes,
          $sformatf("%s: %0d bank writes, %0d merged writes expected", what, writes_seen, expected_writes));
    check(full_writes_seen == expected_full_writes,
          $sformatf("%s: %0d full-word writes, %0d expected", what, full_writes_seen, expected_full_writes));
    check(stray_writes == 0, $sformatf("%s: %0d bank writes not matching the reference", what, stray_writes));
    check(sets_done == sets_taken, $sformatf("%s: %0d sets taken, set_done %0d times", what, sets_taken, sets_done));
    for (int b = 0; b < BANKS; b++)
      check(writes_to_bank[b] == expected_to_bank[b],
            $sformatf("%s: bank %0d took %0d writes, the map gives %0d", what, b, writes_to_bank[b], expected_to_bank[b]));
    check_set_done(what);
  endtask

  // The write watermark moves a set's rows to landed 4 cycles after its
  // set_done, so every write of the set must be at its bank's head by the
  // cycle after set_done. Its bytes land a cycle later, its check bits three.
  task automatic check_set_done(input string what);
    int late;
    late = 0;
    check(early_set_done == 0, $sformatf("%s: %0d set_done pulses with no set outstanding", what, early_set_done));
    check(set_done_count == sets_taken, $sformatf("%s: %0d set_done pulses for %0d sets", what, set_done_count, sets_taken));
    foreach (set_done_cycle[k])
      if (set_done_cycle[k] < 0 || set_writes_left[k] != 0 || set_last_write[k] > set_done_cycle[k] + 1) begin
        late++;
        if (late <= 4)
          check(1'b0, $sformatf("%s: set %0d done in cycle %0d, its last bank write in cycle %0d, %0d writes left",
                                what, k, set_done_cycle[k], set_last_write[k], set_writes_left[k]));
      end
    check(late == 0, $sformatf("%s: %0d sets done before their writes reached the banks", what, late));
  endtask

  // read a whole half as the egress does, words w and w+1 (w even) in one cycle
  task automatic readback(input logic half, input string what);
    int misses;
    int issued_word [BANKS][$];
    int issued_cycle [BANKS][$];
    misses = 0;
    for (int b = 0; b < BANKS; b++) begin
      captured[b].delete();
      captured_cycle[b].delete();
    end
    read_events = 0;
    for (int w = 0; w < HALF_WORDS; w += 2) begin
      for (int k = 0; k < 2; k++) begin
        logic [3:0] b;
        b = map_bank(w + k);
        bank_read[b] = '{valid: 1'b1, half: half, word: 9'((w + k) >> 4)};
        issued_word[b].push_back(w + k);
        issued_cycle[b].push_back(cycle);
      end
      @(negedge clk);
      for (int b = 0; b < BANKS; b++) bank_read[b] = '0;
    end
    repeat (12) @(negedge clk);
    for (int b = 0; b < BANKS; b++) begin
      check(captured[b].size() == issued_word[b].size(),
            $sformatf("%s: bank %0d returned %0d words for %0d reads", what, b, captured[b].size(), issued_word[b].size()));
      for (int n = 0; n < issued_word[b].size() && n < captured[b].size(); n++) begin
        logic [63:0] want;
        int w;
        w = issued_word[b][n];
        for (int l = 0; l < 8; l++) want[8*l +: 8] = image[half][8*w + l];
        if (captured[b][n].data != want || captured[b][n].corrected || captured[b][n].uncorrectable) begin
          misses++;
          if (misses <= 6)
            check(1'b0, $sformatf("%s: half %0d word %0d (bank %0d.%0d) read %h flags %b%b, want %h",
                                  what, half, w, b, w >> 4, captured[b][n].data, captured[b][n].corrected,
                                  captured[b][n].uncorrectable, want));
        end
        if (captured_cycle[b][n] != issued_cycle[b][n] + 5) begin
          misses++;
          if (misses <= 6)
            check(1'b0, $sformatf("%s: bank %0d data of word %0d came %0d cycles after its read", what, b, w,
                                  captured_cycle[b][n] - issued_cycle[b][n]));
        end
      end
    end
    check(misses == 0, $sformatf("%s: %0d reads differ from the reference", what, misses));
    check(read_events == 0, $sformatf("%s: %0d error events on clean data", what, read_events));
    for (int a = 0; a < 65536; a++) begin
      image[half][a] = 8'h00;
      written[half][a] = 1'b0;
    end
  endtask

  // plans
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic chunk_t make_chunk(input int address, input int length);
    chunk_t c;
    c.valid = 1'b1;
    c.address = 16'(address);
    c.length = 3'(length);
    c.data = $urandom;
    for (int n = length; n < 4; n++) c.data[8*n +: 8] = 8'h00;
    return c;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  task automatic plan_offsets(ref set_t plan [$], input int base);
    int k;
    k = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int length = 1; length <= 4; length++)
        for (int offset = 0; offset < 8; offset++) begin
          set_t set;
          set = '0;
          set[lane] = make_chunk(base + 16 * k + offset, length);
          plan.push_back(set);
          k++;
        end
  endtask

  // a random split of a region into chunks of 1 to 4 bytes
  task automatic split_region(ref chunk_t pieces [$], input int base, input int bytes);
    int address;
    address = base;
    while (address < base + bytes) begin
      int length;
      length = 1 + $urandom % 4;
      if (address + length > base + bytes) length = base + bytes - address;
      pieces.push_back(make_chunk(address, length));
      address += length;
    end
  endtask

  // random lanes, some left empty
  task automatic deal(ref set_t plan [$], ref chunk_t pieces [$], input int empty_percent);
    while (pieces.size() != 0) begin
      set_t set;
      set = '0;
      for (int i = 0; i < LANES && pieces.size() != 0; i++)
        if ($urandom % 100 >= empty_percent) set[i] = pieces.pop_front();
      plan.push_back(set);
    end
  endtask

  // lane i writes rows 4g+i slice by slice, as the scatter lanes do for wide fields
  task automatic plan_rows(ref set_t plan [$], input int width);
    int rows;
    rows = 65536 / width;
    for (int group = 0; group < (rows + 3) / 4; group++)
      for (int slice = 0; slice < width / 4; slice++) begin
        set_t set;
        set = '0;
        for (int i = 0; i < LANES; i++)
          if (4 * group + i < rows) set[i] = make_chunk((4 * group + i) * width + 4 * slice, 4);
        plan.push_back(set);
      end
  endtask

  task automatic shuffle(ref chunk_t pieces [$]);
    for (int i = pieces.size() - 1; i > 0; i--) begin
      int j;
      chunk_t t;
      j = $urandom % (i + 1);
      t = pieces[i];
      pieces[i] = pieces[j];
      pieces[j] = t;
    end
  endtask

  // staging words held in one bank, in address order
  function automatic void words_of_bank(input logic [3:0] bank, ref int words [$]);
    words.delete();
    for (int w = 0; w < HALF_WORDS; w++) if (map_bank(w) == bank) words.push_back(w);
  endfunction

  function automatic logic [63:0] image_word(input logic half, input int w);
    logic [63:0] data;
    for (int l = 0; l < 8; l++) data[8*l +: 8] = image[half][8*w + l];
    return data;
  endfunction

  // fault access, on the banks that the flip cases use
  function automatic logic [71:0] stored(input int bank, input logic half, input int w);
    logic [8:0] x;
    x = 9'(w >> 4);
    case (bank)
      6:       return dut.bank[6].staging_bank.stored_word(half, x);
      12:      return dut.bank[12].staging_bank.stored_word(half, x);
      default: return 72'hX;
    endcase
  endfunction

  task automatic flip(input int bank, input logic half, input int w, input int position);
    logic [8:0] x;
    x = 9'(w >> 4);
    case (bank)
      6:       dut.bank[6].staging_bank.flip_bit(half, x, position);
      12:      dut.bank[12].staging_bank.flip_bit(half, x, position);
      default: check(1'b0, $sformatf("no fault access to bank %0d", bank));
    endcase
  endtask

  // egress read of one word, bank_data taken 5 cycles later
  task automatic read_word(input logic [3:0] bank, input logic half, input int w, output bank_data_t result, output int count);
    for (int b = 0; b < BANKS; b++) captured[b].delete();
    bank_read[bank] = '{valid: 1'b1, half: half, word: 9'(w >> 4)};
    @(negedge clk);
    bank_read[bank] = '0;
    repeat (8) @(negedge clk);
    count = captured[bank].size();
    result = count == 0 ? '0 : captured[bank][0];
  endtask

  task automatic idle_inputs();
    crossbar_hold = 1'b0;
    for (int i = 0; i < LANES; i++) chunk[i] = '0;
    for (int b = 0; b < BANKS; b++) bank_read[b] = '0;
    sweep_start = 1'b0;
    sweep_half = 1'b0;
    sweep_top = 9'd511;
  endtask

  // length of the last sweep, counted after reset ends or from sweep_start
  int sweep_length, sweep_run;

  always @(negedge clk) begin
    if (rst) sweep_run = 0;
    else if (sweep_busy != '0) sweep_run++;
    else if (sweep_run != 0) begin
      sweep_length = sweep_run;
      sweep_run = 0;
    end
  end

  task automatic wait_sweep(input string what);
    int waited;
    waited = 0;
    while (sweep_busy != '0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    check(sweep_busy == '0, $sformatf("%s: sweep_busy still high after 1000 cycles", what));
    check(sweep_length == 512, $sformatf("%s: sweep took %0d cycles, 512 expected", what, sweep_length));
  endtask

  // egress reads beside the main process
  bit   drain_request, drain_done;
  logic drain_half;

  initial begin : drainer
    forever begin
      @(negedge clk);
      if (drain_request) begin
        drain_request = 1'b0;
        readback(drain_half, "drained half");
        drain_done = 1'b1;
      end
    end
  end

  task automatic clear_reference();
    for (int h = 0; h < 2; h++)
      for (int a = 0; a < 65536; a++) begin
        image[h][a] = 8'h00;
        written[h][a] = 1'b0;
      end
  endtask

  set_t   plan [$];
  chunk_t pieces [$];

  // run beside the main process, whose coroutine Verilator cannot split further
  bit six_words_go, six_words_done;

  initial begin : six_words_of_one_bank
    wait (six_words_go);
    // Only words 0x7F and 0x80 (with the same bits 12:8 on both) share a bank,
    // so a set writes at most six words of one bank: two straddling chunks
    // and two single words. Bank b takes b mod 4 single words and then
    // b / 4 + 4 sets of four words before its six-word set, so that set
    // meets the room decision at every count near the threshold.
    begin_case("queue peak under the hold: sets of four words of one bank, then one of six");
    reset_counts();
    plan.delete();
    for (int b = 0; b < BANKS; b++) queue_peak[b] = 0;
    for (int b = 0; b < BANKS; b++) begin
      automatic int single [$];
      automatic int pair [$];
      for (int w = 0; w + 1 < HALF_WORDS; w++) begin
        if (map_bank(w) != 4'(b)) continue;
        if (map_bank(w + 1) == 4'(b)) pair.push_back(w);
        else if (w % 256 != 128 || map_bank(w - 1) != 4'(b)) single.push_back(w);
      end
      check(pair.size() == 2, $sformatf("bank %0d has %0d pairs of neighbouring words", b, pair.size()));
      if (b % 4 != 0) begin
        set_t set;
        set = '{default: '0};
        for (int i = 0; i < b % 4; i++) set[i] = make_chunk(8 * single[100 + i], 4);
        plan.push_back(set);
      end
      for (int n = 0; n < b / 4 + 9; n++) begin
        set_t set;
        if (n == b / 4 + 4) begin
          set[0] = make_chunk(8 * pair[0] + 5, 4);
          set[1] = make_chunk(8 * pair[1] + 6, 4);
          set[2] = make_chunk(8 * single[4 * n], 4);
          set[3] = make_chunk(8 * single[4 * n + 1], 4);
        end else
          for (int i = 0; i < LANES; i++) set[i] = make_chunk(8 * single[4 * n + i], 4);
        plan.push_back(set);
      end
      crossbar_hold = 1'b1;
      hold_release = cycle + 60;
      run_plan(plan);
      while (crossbar_hold) @(negedge clk);
      plan.delete();
      settle($sformatf("six words of bank %0d", b));
    end
    begin
      int peak;
      peak = 0;
      for (int b = 0; b < BANKS; b++) if (queue_peak[b] > peak) peak = queue_peak[b];
      $display("note: largest queue count %0d", peak);
      check(peak <= WRITE_QUEUE_DEPTH, $sformatf("a queue held %0d entries", peak));
      check(peak == WRITE_QUEUE_ROOM + 14, $sformatf("queue peak %0d, the room threshold plus 14 expected", peak));
    end
    fill_half = !fill_half;
    readback(!fill_half, "six words of one bank");
    end_case();
    six_words_done = 1'b1;
  end

  initial begin : main

    idle_inputs();
    fill_half = 1'b0;
    rst = 1'b1;
    clear_reference();
    reset_counts();

    begin_case("bank map of the specification is one-to-one and spreads pairs and rows");
    begin
      bit seen [BANKS][BANK_WORDS];
      for (int w = 0; w < HALF_WORDS; w++) begin
        check(!seen[map_bank(w)][w >> 4], $sformatf("word %0d shares a bank word", w));
        seen[map_bank(w)][w >> 4] = 1'b1;
        check(word_at(int'(map_bank(w)), w >> 4) == w, $sformatf("word %0d inverse", w));
        if (w % 2 == 0) check(map_bank(w) != map_bank(w + 1), $sformatf("words %0d and %0d in one bank", w, w + 1));
      end
      // a group of four rows costs as many cycles as its busiest bank
      for (int n = 0; n < 2; n++) begin
        int width, rows, total, groups, worst;
        width = n == 0 ? 120 : 136;
        rows = 65536 / width;
        total = 0;
        groups = 0;
        worst = 0;
        for (int offset = 0; offset < width; offset += 4)
          for (int group = 0; group < (rows + 3) / 4; group++) begin
            int count [BANKS];
            int most;
            most = 0;
            for (int b = 0; b < BANKS; b++) count[b] = 0;
            for (int r = 4 * group; r < 4 * group + 4 && r < rows; r++) count[map_bank((r * width + offset) / 8)]++;
            for (int b = 0; b < BANKS; b++) if (count[b] > most) most = count[b];
            total += most;
            groups++;
            if (most > worst) worst = most;
          end
        check(worst <= 2, $sformatf("rows of %0d bytes: worst group needs %0d cycles", width, worst));
        check(total * 100 < groups * 110, $sformatf("rows of %0d bytes: %0d cycles for %0d groups", width, total, groups));
      end
    end
    end_case();

    // reset and the sweep after it
    repeat (4) @(negedge clk);
    begin_case("reset: no set taken in reset, sweep of both halves for 512 cycles");
    check(!crossbar_ready, "crossbar_ready high in reset");
    check(sweep_busy == '1, "sweep_busy low in reset");
    rst = 1'b0;
    @(negedge clk);
    check(sweep_busy == '1, "sweep_busy low after reset");
    wait_sweep("after reset");
    end_case();

    begin_case("every length at every byte offset, one chunk a set");
    reset_counts();
    plan.delete();
    plan_offsets(plan, 0);
    plan_offsets(plan, 4096);
    run_plan(plan);
    settle("offsets");
    fill_half = 1'b1;
    readback(1'b0, "offsets");
    readback(1'b0, "offsets read again");
    end_case();

    begin_case("latencies: chunk to bank write 7, bytes 2 and check bits 4 after it, read to data 5, clear 2");
    reset_counts();
    plan.delete();
    begin
      int same [$];
      int w, bytes_cycle, check_cycle, clear_cycle, read_cycle;
      logic [63:0] want;
      set_t set;
      words_of_bank(6, same);
      w = same[400];
      set = '0;
      set[2] = make_chunk(8 * w + 3, 2);
      set[2].data[15:0] = 16'hA55A;
      plan.push_back(set);
      repeat (4) @(negedge clk);
      run_plan(plan);
      want = image_word(fill_half, w);
      check(reference_check(want) != 8'h00, "latency word has zero check bits");
      bytes_cycle = -1;
      check_cycle = -1;
      repeat (11) begin
        logic [71:0] word;
        word = stored(6, fill_half, w);
        if (bytes_cycle < 0 && word[63:0] == want) bytes_cycle = cycle;
        if (check_cycle < 0 && word[71:64] == reference_check(want)) check_cycle = cycle;
        @(negedge clk);
      end
      settle("latency");
      check(first_write_cycle - take_cycle == 7,
            $sformatf("bank write %0d cycles after the take", first_write_cycle - take_cycle));
      check(bytes_cycle - first_write_cycle == 2,
            $sformatf("new bytes in the RAM %0d cycles after the bank write", bytes_cycle - first_write_cycle));
      check(check_cycle - first_write_cycle == 4,
            $sformatf("check bits in the RAM %0d cycles after the bank write", check_cycle - first_write_cycle));

      // clear on read, watched in the RAM
      fill_half = !fill_half;
      clear_cycle = -1;
      bank_read[6] = '{valid: 1'b1, half: !fill_half, word: 9'(w >> 4)};
      read_cycle = cycle;
      @(negedge clk);
      bank_read[6] = '0;
      repeat (4) begin
        if (clear_cycle < 0 && stored(6, !fill_half, w) == 72'h0) clear_cycle = cycle;
        @(negedge clk);
      end
      check(clear_cycle - read_cycle == 2, $sformatf("word cleared %0d cycles after the read", clear_cycle - read_cycle));
      repeat (8) @(negedge clk);
      check(captured[6].size() != 0 && captured[6][$].data == want && !captured[6][$].corrected &&
            !captured[6][$].uncorrectable, "latency word read back");
      for (int l = 0; l < 8; l++) begin
        image[!fill_half][8*w + l] = 8'h00;
        written[!fill_half][8*w + l] = 1'b0;
      end
    end
    readback(!fill_half, "latency");
    end_case();

    begin_case("four chunks merged into one word, full-word writes");
    reset_counts();
    plan.delete();
    for (int n = 0; n < 40; n++) begin
      set_t set;
      int base;
      base = 8 * (100 + 3 * n);
      set = '0;
      case (n % 5)
        0: for (int i = 0; i < 4; i++) set[i] = make_chunk(base + 2 * i, 2);
        1: for (int i = 0; i < 4; i++) set[i] = make_chunk(base + 2 * (3 - i), 2);
        2: begin
          set[0] = make_chunk(base, 1);
          set[1] = make_chunk(base + 1, 3);
          set[2] = make_chunk(base + 4, 1);
          set[3] = make_chunk(base + 5, 3);
        end
        3: begin
          set[1] = make_chunk(base + 4, 4);
          set[3] = make_chunk(base, 4);
        end
        default: begin
          // a split chunk completes the next word with two other lanes
          set[0] = make_chunk(base + 6, 4);
          set[1] = make_chunk(base + 10, 4);
          set[2] = make_chunk(base + 14, 2);
          set[3] = make_chunk(base + 1, 1);
        end
      endcase
      plan.push_back(set);
    end
    run_plan(plan);
    settle("merge");
    check(full_writes_seen >= 32, $sformatf("only %0d full-word writes", full_writes_seen));
    fill_half = 1'b1;
    readback(1'b0, "merge");
    end_case();

    begin_case("two words in one bank in every set, one set a cycle through the write queues");
    reset_counts();
    plan.delete();
    begin
      int same [BANKS][$];
      int start;
      for (int w = 0; w < HALF_WORDS; w++) same[map_bank(w)].push_back(w);
      // lanes 0 and 1 write the low bytes of two words of bank n mod 16, lanes 2
      // and 3 the high bytes of two words of bank n + 8
      for (int n = 0; n < 512; n++) begin
        set_t set;
        for (int i = 0; i < LANES; i++) begin
          int bank;
          bank = (n + (i < 2 ? 0 : 8)) % BANKS;
          set[i] = make_chunk(8 * same[bank][2 * (n / BANKS) + i % 2] + 4 * (i / 2), 4);
        end
        plan.push_back(set);
      end
      start = cycle;
      run_plan(plan);
      check(100 * plan.size() >= 95 * (cycle - start),
            $sformatf("%0d sets took %0d cycles, below 0.95 a cycle", plan.size(), cycle - start));
    end
    settle("two words a bank");
    fill_half = !fill_half;
    readback(!fill_half, "two words a bank");
    end_case();

    six_words_go = 1'b1;
    wait (six_words_done);

    begin_case("egress hold with writes queued: no bank write under the hold, all land after it");
    reset_counts();
    plan.delete();
    pieces.delete();
    split_region(pieces, 0, 16384);
    shuffle(pieces);
    deal(plan, pieces, 0);
    fork
      run_plan(plan);
      begin
        repeat (20) @(negedge clk);
        crossbar_hold = 1'b1;
        repeat (60) @(negedge clk);
        check(!crossbar_ready, "crossbar_ready still high after 60 cycles of hold");
        crossbar_hold = 1'b0;
      end
    join
    settle("hold");
    check(held_writes == 0, $sformatf("%0d bank writes under the hold", held_writes));
    fill_half = !fill_half;
    readback(!fill_half, "hold");
    end_case();

    begin_case("conflicts on one bank and queue back-pressure");
    reset_counts();
    plan.delete();
    begin
      int same [$];
      for (int w = 0; w < HALF_WORDS; w++) if (map_bank(w) == 4'd5) same.push_back(w);
      // four words of one bank a set, then splits that put eight writes in two banks
      for (int n = 0; n + 3 < same.size(); n += 4) begin
        set_t set;
        for (int i = 0; i < LANES; i++) set[i] = make_chunk(8 * same[n + i] + 2, 3);
        plan.push_back(set);
      end
      for (int n = 0; n < 64; n++) begin
        set_t set;
        for (int i = 0; i < LANES; i++) set[i] = make_chunk(8 * same[4 * n + i] + 6, 4);
        plan.push_back(set);
      end
    end
    run_plan(plan);
    settle("conflicts");
    check(ready_low_cycles > 100, $sformatf("crossbar_ready low for only %0d cycles", ready_low_cycles));
    fill_half = 1'b0;
    readback(1'b1, "conflicts");
    end_case();

    begin_case("back-to-back partial writes on one word, every gap, merged check bits in the RAM");
    reset_counts();
    plan.delete();
    begin
      int same [$];
      words_of_bank(12, same);
      for (int gap = 0; gap < 8; gap++)
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          set_t set;
          set = '0;
          set[(gap + byte_index) % LANES] = make_chunk(8 * same[100 + 5 * gap] + (3 * byte_index) % 8, 1);
          plan.push_back(set);
          for (int g = 0; g < gap; g++) plan.push_back('0);
        end
      for (int n = 0; n < 8; n++) begin
        set_t set;
        set = '0;
        set[0] = make_chunk(8 * 3000 + 2 * n, 2);
        plan.push_back(set);
      end
      run_plan(plan);
      settle("back-to-back");
      for (int gap = 0; gap < 8; gap++) begin
        logic [63:0] data;
        logic [71:0] word;
        data = image_word(fill_half, same[100 + 5 * gap]);
        word = stored(12, fill_half, same[100 + 5 * gap]);
        check(word == {reference_check(data), data},
              $sformatf("gap %0d: stored %h, want check bits %h over %h", gap, word, reference_check(data), data));
      end
    end
    fill_half = !fill_half;
    readback(!fill_half, "back-to-back");
    end_case();

    // Bits are flipped in a cleared word, and bytes 0 to 6 are then written
    // one at a time, so byte 7 keeps its flips. Flips in bytes 0 to 6 are
    // replaced by the writes.
    for (int kind = 0; kind < 6; kind++) begin
      string what;
      case (kind)
        0:       what = "a data bit of a byte written later";
        1:       what = "a data bit of the byte left unwritten";
        2:       what = "a check bit";
        3:       what = "two data bits of the byte left unwritten";
        4:       what = "a check bit and a data bit of a byte written later";
        default: what = "a data bit of a byte written later and one of the byte left unwritten";
      endcase
      begin_case($sformatf("%s flipped before single-byte partial writes, every gap, found by the egress read", what));
      for (int gap = 0; gap < 8; gap++) begin
        int same [$];
        int positions [$];
        int w, kept, count;
        logic half;
        logic [63:0] want, kept_data;
        logic [7:0] kept_check;
        logic [71:0] word;
        bank_data_t result;
        words_of_bank(6, same);
        w = same[40 * kind + 5 * gap + 3];
        half = fill_half;
        case (kind)
          0:       positions = '{8 * (gap % 7) + (3 * gap) % 8};
          1:       positions = '{56 + gap};
          2:       positions = '{64 + gap};
          3:       positions = '{56 + gap, 56 + (gap + 3) % 8};
          4:       positions = '{64 + (gap + 5) % 8, 8 * ((gap + 2) % 7) + gap};
          default: positions = '{8 * ((gap + 4) % 7) + (gap + 1) % 8, 63 - gap};
        endcase
        kept_data = '0;
        kept_check = '0;
        foreach (positions[n]) begin
          flip(6, half, w, positions[n]);
          if (positions[n] >= 64) kept_check[positions[n] - 64] = 1'b1;
          else if (positions[n] >= 56) kept_data[positions[n]] = 1'b1;
        end
        kept = $countones(kept_data) + $countones(kept_check);

        reset_counts();
        error_events.delete();
        plan.delete();
        for (int byte_index = 0; byte_index < 7; byte_index++) begin
          set_t set;
          set = '0;
          set[byte_index % LANES] = make_chunk(8 * w + (5 * byte_index) % 7, 1);
          plan.push_back(set);
          for (int g = 0; g < gap; g++) plan.push_back('0);
        end
        run_plan(plan);
        settle($sformatf("gap %0d", gap));
        repeat (8) @(negedge clk);
        check(error_events.size() == 0, $sformatf("gap %0d: %0d error events while writing", gap, error_events.size()));
        want = image_word(half, w);
        word = stored(6, half, w);
        check(word == {reference_check(want) ^ kept_check, want ^ kept_data},
              $sformatf("gap %0d: stored %h, want %h", gap, word, {reference_check(want) ^ kept_check, want ^ kept_data}));

        // one event at the egress read, unless every flip was replaced
        read_word(6, half, w, result, count);
        check(count == 1 && result.valid, $sformatf("gap %0d: %0d words returned", gap, count));
        if (kept == 0)
          check(result.data == want && !result.corrected && !result.uncorrectable && error_events.size() == 0,
                $sformatf("gap %0d: read %h flags %b%b with %0d events, want %h clean", gap, result.data,
                          result.corrected, result.uncorrectable, error_events.size(), want));
        else
          check(result.data == (kept == 1 ? want : want ^ kept_data) && result.corrected == (kept == 1) &&
                result.uncorrectable == (kept == 2),
                $sformatf("gap %0d: read %h flags %b%b, want %h with %0d flipped bits kept", gap, result.data,
                          result.corrected, result.uncorrectable, kept == 1 ? want : want ^ kept_data, kept));
        if (kept != 0) begin
          check(error_events.size() == 1, $sformatf("gap %0d: %0d error events at the read", gap, error_events.size()));
          foreach (error_events[n])
            check(error_events[n].bank == 6 && error_events[n].half == half && error_events[n].word == w >> 4 &&
                  error_events[n].uncorrectable == (kept == 2),
                  $sformatf("gap %0d: event on bank %0d half %0d word %0d uncorrectable %b", gap, error_events[n].bank,
                            error_events[n].half, error_events[n].word, error_events[n].uncorrectable));
        end
        for (int l = 0; l < 8; l++) begin
          image[half][8*w + l] = 8'h00;
          written[half][8*w + l] = 1'b0;
        end
      end
      end_case();
    end

    // The first write of each run reads the flipped check bit, and the rest
    // follow it closely enough to take their old check bits from the pipeline.
    begin_case("check bit flipped before a run of forwarded partial writes, corrected by the egress read");
    for (int gap = 0; gap < 3; gap++)
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        int same [$];
        int w, count;
        logic half;
        logic [63:0] want;
        logic [71:0] word;
        bank_data_t result;
        words_of_bank(6, same);
        w = same[300 + 8 * gap + bit_index];
        half = fill_half;
        flip(6, half, w, 64 + bit_index);
        reset_counts();
        error_events.delete();
        plan.delete();
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          set_t set;
          set = '0;
          set[(byte_index + bit_index) % LANES] = make_chunk(8 * w + (3 * byte_index + bit_index) % 8, 1);
          plan.push_back(set);
          for (int g = 0; g < gap; g++) plan.push_back('0);
        end
        run_plan(plan);
        settle($sformatf("gap %0d check bit %0d", gap, bit_index));
        repeat (8) @(negedge clk);
        want = image_word(half, w);
        word = stored(6, half, w);
        check(error_events.size() == 0 && word == {reference_check(want) ^ (8'h01 << bit_index), want},
              $sformatf("gap %0d check bit %0d: stored %h with %0d events, want check bits %h", gap, bit_index, word,
                        error_events.size(), reference_check(want) ^ (8'h01 << bit_index)));
        read_word(6, half, w, result, count);
        check(count == 1 && result.valid && result.data == want && result.corrected && !result.uncorrectable,
              $sformatf("gap %0d check bit %0d: read %h flags %b%b, want %h corrected", gap, bit_index, result.data,
                        result.corrected, result.uncorrectable, want));
        check(error_events.size() == 1 && error_events[0].bank == 6 && error_events[0].half == half &&
              error_events[0].word == w >> 4 && !error_events[0].uncorrectable,
              $sformatf("gap %0d check bit %0d: %0d events at the read", gap, bit_index, error_events.size()));
        for (int l = 0; l < 8; l++) begin
          image[half][8*w + l] = 8'h00;
          written[half][8*w + l] = 1'b0;
        end
      end
    end_case();

    begin_case("one word written by consecutive sets with 1 to 4 words of its bank each, under holds");
    reset_counts();
    plan.delete();
    begin
      int same [$];
      words_of_bank(6, same);
      // set n of group k writes byte n of the first k words of the group, so
      // the writes of one word reach the bank k cycles apart
      for (int k = 1; k <= 4; k++)
        for (int n = 0; n < 8; n++) begin
          set_t set;
          set = '0;
          for (int i = 0; i < k; i++) set[i] = make_chunk(8 * same[60 + 4 * k + i] + n, 1);
          plan.push_back(set);
        end
    end
    fork
      run_plan(plan);
      repeat (12) begin
        repeat (5) @(negedge clk);
        crossbar_hold = 1'b1;
        repeat (3) @(negedge clk);
        crossbar_hold = 1'b0;
      end
    join
    crossbar_hold = 1'b0;
    settle("one word over sets");
    for (int k = 1; k <= 4; k++) begin
      int same [$];
      logic [63:0] data;
      logic [71:0] word;
      words_of_bank(6, same);
      data = image_word(fill_half, same[60 + 4 * k]);
      word = stored(6, fill_half, same[60 + 4 * k]);
      check(word == {reference_check(data), data},
            $sformatf("%0d words a set: stored %h, want %h", k, word, {reference_check(data), data}));
    end
    readback(fill_half, "one word over sets");
    end_case();

    begin_case("egress reads of the filling half under the hold while writes of two conflicting banks wait");
    reset_counts();
    error_events.delete();
    plan.delete();
    begin
      int in_six [$], in_twelve [$];
      int set_words [$][$];
      int sets_read, reads, bad_reads;
      words_of_bank(6, in_six);
      words_of_bank(12, in_twelve);
      // every set puts two partial words into each of banks 6 and 12
      for (int n = 0; n < 96; n++) begin
        set_t set;
        int words [$];
        set[0] = make_chunk(8 * in_six[2 * n] + 2, 4);
        set[1] = make_chunk(8 * in_six[2 * n + 1] + 2, 4);
        set[2] = make_chunk(8 * in_twelve[2 * n] + 1, 3);
        set[3] = make_chunk(8 * in_twelve[2 * n + 1] + 1, 3);
        words = '{in_six[2 * n], in_six[2 * n + 1], in_twelve[2 * n], in_twelve[2 * n + 1]};
        set_words.push_back(words);
        plan.push_back(set);
      end
      sets_read = 0;
      reads = 0;
      bad_reads = 0;
      fork
        run_plan(plan);
        // The egress follows the sets. A set's words are read once the
        // watermark would count them, 4 cycles after its set_done, and only
        // in cycles that the hold 3 and 5 cycles before allows.
        while (sets_read < 96) begin
          int ready;
          ready = 0;
          while (sets_read + ready < set_done_count && sets_read + ready < set_done_cycle.size() &&
                 set_done_cycle[sets_read + ready] >= 0 && set_done_cycle[sets_read + ready] + 4 < cycle)
            ready++;
          if (ready < 4 && !(sets_read + ready == 96 && ready != 0)) begin
            @(negedge clk);
            continue;
          end
          crossbar_hold = 1'b1;
          repeat (5) @(negedge clk);
          for (int n = sets_read; n < sets_read + ready && n < sets_read + 6; n++)
            for (int j = 0; j < 4; j++) begin
              logic [3:0] b;
              logic [63:0] want;
              int w;
              w = set_words[n][j];
              b = map_bank(w);
              want = image_word(fill_half, w);
              for (int x = 0; x < BANKS; x++) captured[x].delete();
              bank_read[b] = '{valid: 1'b1, half: fill_half, word: 9'(w >> 4)};
              @(negedge clk);
              bank_read[b] = '0;
              repeat (6) @(negedge clk);
              reads++;
              if (captured[b].size() != 1 || captured[b][0].data != want || captured[b][0].corrected ||
                  captured[b][0].uncorrectable) begin
                bad_reads++;
                if (bad_reads <= 4)
                  check(1'b0, $sformatf("followed read of word %0d of set %0d gave %h, want %h", w, n,
                                        captured[b].size() == 0 ? 64'h0 : captured[b][0].data, want));
              end
              for (int l = 0; l < 8; l++) begin
                image[fill_half][8*w + l] = 8'h00;
                written[fill_half][8*w + l] = 1'b0;
              end
            end
          sets_read += ready < 6 ? ready : 6;
          crossbar_hold = 1'b0;
          repeat (3) @(negedge clk);
        end
      join
      crossbar_hold = 1'b0;
      check(reads == 4 * 96 && bad_reads == 0, $sformatf("%0d of %0d followed reads differ", bad_reads, reads));
      check(error_events.size() == 0, $sformatf("%0d error events on followed reads", error_events.size()));
    end
    settle("followed reads");
    readback(fill_half, "followed half after its reads");
    end_case();

    begin_case("sweep of a dropped half once crossbar_idle has settled, conflicting writes waiting at the drop");
    reset_counts();
    plan.delete();
    begin
      int same [$];
      int idle_run, writes_at_idle;
      words_of_bank(9, same);
      for (int n = 0; n < 40; n++) begin
        set_t set;
        for (int i = 0; i < LANES; i++) set[i] = make_chunk(8 * same[4 * n + i] + 3, 4);
        plan.push_back(set);
      end
      fork
        run_plan(plan);
        repeat (6) begin
          repeat (7) @(negedge clk);
          crossbar_hold = 1'b1;
          repeat (4) @(negedge clk);
          crossbar_hold = 1'b0;
        end
      join
      // Batch control releases a dropped half after 4 idle cycles. The hold
      // of an egress that follows the other half keeps the last writes
      // waiting once every set has left the centre, and crossbar_idle must
      // stay low meanwhile.
      repeat (8) @(negedge clk);
      check(!crossbar_idle, "bank 9 writes drained before the hold");
      crossbar_hold = 1'b1;
      idle_run = 0;
      for (int c = 0; c < 24 && idle_run < 4; c++) begin
        @(negedge clk);
        idle_run = crossbar_idle ? idle_run + 1 : 0;
      end
      check(idle_run < 4, "crossbar_idle settled under the hold with the dropped batch's writes waiting");
      crossbar_hold = 1'b0;
      while (idle_run < 4) begin
        @(negedge clk);
        idle_run = crossbar_idle ? idle_run + 1 : 0;
      end
      writes_at_idle = writes_seen;
      sweep_half = fill_half;
      sweep_top = 9'd511;
      sweep_start = 1'b1;
      @(negedge clk);
      sweep_start = 1'b0;
      @(negedge clk);
      check(sweep_busy == '1, "sweep_busy low after sweep_start");
      wait_sweep("dropped half");
      check(writes_seen == writes_at_idle, $sformatf("%0d bank writes after crossbar_idle settled",
                                                     writes_seen - writes_at_idle));
      check(writes_at_idle == expected_writes, $sformatf("%0d of %0d writes before crossbar_idle settled",
                                                         writes_at_idle, expected_writes));
      for (int a = 0; a < 65536; a++) begin
        image[fill_half][a] = 8'h00;
        written[fill_half][a] = 1'b0;
      end
    end
    check_set_done("dropped half");
    readback(fill_half, "swept dropped half");
    end_case();

    begin_case("random fill of a whole half, shuffled chunks");
    reset_counts();
    plan.delete();
    pieces.delete();
    split_region(pieces, 0, 65536);
    shuffle(pieces);
    deal(plan, pieces, 15);
    run_plan(plan);
    settle("random fill");
    fill_half = 1'b0;
    readback(1'b1, "random fill");
    readback(1'b1, "random fill read again");
    end_case();

    for (int n = 0; n < 2; n++) begin
      int width;
      int start;
      width = n == 0 ? 136 : 120;
      begin_case($sformatf("rows of %0d bytes written slice by slice on four lanes", width));
      reset_counts();
      plan.delete();
      plan_rows(plan, width);
      start = cycle;
      run_plan(plan);
      check(100 * plan.size() >= 80 * (cycle - start),
            $sformatf("%0d sets took %0d cycles, below 0.8 a cycle", plan.size(), cycle - start));
      settle($sformatf("rows %0d", width));
      fill_half = !fill_half;
      readback(!fill_half, $sformatf("rows %0d", width));
      end_case();
    end

    begin_case("fill one half while the other drains");
    reset_counts();
    plan.delete();
    pieces.delete();
    split_region(pieces, 0, 32768);
    shuffle(pieces);
    deal(plan, pieces, 0);
    run_plan(plan);
    settle("first half");
    fill_half = !fill_half;
    reset_counts();
    plan.delete();
    pieces.delete();
    split_region(pieces, 0, 65536);
    shuffle(pieces);
    deal(plan, pieces, 30);
    drain_half = !fill_half;
    drain_done = 1'b0;
    drain_request = 1'b1;
    run_plan(plan);
    while (!drain_done) @(negedge clk);
    settle("second half");
    fill_half = !fill_half;
    readback(!fill_half, "filled half");
    end_case();

    begin_case("fill_half switched the cycle after a set, writes finish on their own half");
    reset_counts();
    for (int n = 0; n < 32; n++) begin
      set_t set;
      set = '0;
      set[n % LANES] = make_chunk(8 * 4000 + 8 * (n / 2) + 4 * (n % 2) + n % 4 / 2, 2);
      present(set);
      fill_half = !fill_half;
    end
    for (int i = 0; i < LANES; i++) chunk[i] = '0;
    settle("half switch");
    readback(!fill_half, "half switch, first half");
    fill_half = !fill_half;
    readback(!fill_half, "half switch, second half");
    end_case();

    begin_case("fill_half switched while a taken set waits behind a held one");
    reset_counts();
    plan.delete();
    begin
      int same [$];
      for (int w = 0; w < HALF_WORDS; w++) if (map_bank(w) == 4'd9) same.push_back(w);
      for (int n = 0; n < 40; n++) begin
        set_t set;
        for (int i = 0; i < LANES; i++) set[i] = make_chunk(8 * same[4 * n + i], 4);
        plan.push_back(set);
      end
    end
    run_plan(plan);
    fill_half = !fill_half;
    settle("switch under back-pressure");
    readback(!fill_half, "switch under back-pressure");
    end_case();

    begin_case("sweep of one half while the other fills");
    reset_counts();
    plan.delete();
    pieces.delete();
    split_region(pieces, 0, 65536);
    shuffle(pieces);
    deal(plan, pieces, 10);
    run_plan(plan);
    settle("before sweep");
    sweep_half = fill_half;
    sweep_start = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    sweep_half = 1'b0;
    @(negedge clk);
    check(sweep_busy == '1, "sweep_busy low after sweep_start");
    for (int a = 0; a < 65536; a++) begin
      image[fill_half][a] = 8'h00;
      written[fill_half][a] = 1'b0;
    end
    fill_half = !fill_half;
    reset_counts();
    plan.delete();
    pieces.delete();
    split_region(pieces, 0, 65536);
    shuffle(pieces);
    deal(plan, pieces, 10);
    run_plan(plan);
    wait_sweep("half sweep");
    settle("during sweep");
    readback(!fill_half, "swept half");
    fill_half = !fill_half;
    readback(!fill_half, "half filled during the sweep");
    end_case();

    begin_case("reset in mid-traffic drops queued writes and sweeps both halves");
    reset_counts();
    plan.delete();
    begin
      int same [$];
      for (int w = 0; w < HALF_WORDS; w++) if (map_bank(w) == 4'd3) same.push_back(w);
      for (int n = 0; n < 60; n++) begin
        set_t set;
        for (int i = 0; i < LANES; i++) set[i] = make_chunk(8 * same[4 * n + i] + 1, 4);
        plan.push_back(set);
      end
    end
    for (int n = 0; n < 30; n++) present(plan[n]);
    check(ready_low_cycles > 10, "queues not full when the reset came");
    rst = 1'b1;
    idle_inputs();
    @(negedge clk);
    check(!crossbar_ready, "crossbar_ready high in reset");
    repeat (3) @(negedge clk);
    clear_reference();
    reset_counts();
    rst = 1'b0;
    @(negedge clk);
    wait_sweep("mid-traffic reset");
    check(writes_seen == 0, $sformatf("%0d bank writes after the reset", writes_seen));
    readback(1'b0, "half 0 after reset");
    readback(1'b1, "half 1 after reset");
    end_case();

    begin_case("reset while the hold keeps conflicting writes waiting");
    reset_counts();
    plan.delete();
    begin
      int same [$];
      int presented;
      words_of_bank(3, same);
      for (int n = 0; n < 60; n++) begin
        set_t set;
        for (int i = 0; i < LANES; i++) set[i] = make_chunk(8 * same[4 * n + i] + 5, 3);
        plan.push_back(set);
      end
      // sets are offered for 40 cycles, the last 16 of them under the hold
      presented = 0;
      for (int c = 0; c < 40; c++) begin
        for (int i = 0; i < LANES; i++) chunk[i] = plan[presented][i];
        if (c == 24) crossbar_hold = 1'b1;
        if (crossbar_ready) begin
          @(negedge clk);
          account(plan[presented], fill_half);
          sets_taken++;
          presented++;
        end else begin
          @(negedge clk);
        end
      end
      check(presented > 4, $sformatf("only %0d sets taken before the reset", presented));
    end
    rst = 1'b1;
    idle_inputs();
    @(negedge clk);
    crossbar_hold = 1'b0;
    repeat (3) @(negedge clk);
    clear_reference();
    reset_counts();
    rst = 1'b0;
    @(negedge clk);
    wait_sweep("reset under hold");
    check(writes_seen == 0, $sformatf("%0d bank writes after the reset", writes_seen));
    check(set_done_count == 0 && early_set_done == 0, $sformatf("%0d set_done pulses after the reset", set_done_count));
    readback(1'b0, "half 0 after reset under hold");
    readback(1'b1, "half 1 after reset under hold");
    end_case();

    begin_case("a set in the first cycle after the sweep that follows reset");
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    reset_counts();
    clear_reference();
    while (sweep_busy != '0) @(negedge clk);
    plan.delete();
    begin
      set_t set;
      for (int i = 0; i < LANES; i++) set[i] = make_chunk(8 * (50 + i) + i, 4);
      plan.push_back(set);
    end
    fill_half = 1'b0;
    run_plan(plan);
    check(ready_low_cycles == 0, "first set not taken at once");
    settle("after reset");
    fill_half = 1'b1;
    readback(1'b0, "after reset");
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
