module tb_staging_bytes;
  import c2r_pkg::*;

  `include "check.svh"

  logic clk;
  initial clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  bank_write_t write;
  logic        write_partial;
  bank_next_t  write_next;
  logic        idle;
  bank_read_t  read;
  logic [71:0] read_word;
  bank_read_t  read_taken;
  logic        sweep_start, sweep_half, sweep_busy;
  logic [8:0]  sweep_top;

  staging_bank dut (.*);

  // one head a cycle, and the entry after it goes out as write_next
  bank_write_t plan [$];
  bank_read_t  reads [$];

  // expected data of every word, zero after a clear or sweep
  logic [63:0] expected [2][BANK_WORDS];

  task automatic idle_inputs();
    write = '0;
    write_partial = 1'b0;
    write_next = '0;
    read = '0;
    sweep_start = 1'b0;
    sweep_half = 1'b0;
    sweep_top = 9'd511;
  endtask

  function automatic bank_write_t bytes(input logic half, input int word, input logic [7:0] mask);
    bank_write_t entry;
    entry.valid = 1'b1;
    entry.half = half;
    entry.word = 9'(word);
    entry.mask = mask;
    for (int l = 0; l < 8; l++) entry.data[8*l +: 8] = mask[l] ? 8'($urandom_range(1, 255)) : 8'h00;
    return entry;
  endfunction

  // plan and reads one entry a cycle, then the pipeline drains
  task automatic run_plan();
    int cycles;
    bank_write_t head;
    cycles = plan.size() > reads.size() ? plan.size() : reads.size();
    for (int i = -1; i < cycles; i++) begin
      @(negedge clk);
      head = i >= 0 && i < plan.size() ? plan[i] : '0;
      write = head;
      write_partial = head.valid && head.mask != 8'hFF;
      write_next = i + 1 < plan.size() ? '{plan[i + 1].valid, plan[i + 1].half, plan[i + 1].word, plan[i + 1].mask} : '0;
      read = i >= 0 && i < reads.size() ? reads[i] : '0;
      if (head.valid)
        for (int l = 0; l < 8; l++)
          if (head.mask[l]) expected[head.half][head.word][8*l +: 8] = head.data[8*l +: 8];
      if (read.valid) expected[read.half][read.word] = '0;
    end
    plan.delete();
    reads.delete();
    @(negedge clk);
    idle_inputs();
    repeat (8) @(negedge clk);
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) plan.push_back('0);
  endtask

  function automatic logic [71:0] stored(input logic half, input int word);
    return dut.stored_word(half, 9'(word));
  endfunction

  function automatic logic [7:0] syndrome(input logic half, input int word);
    return secded_pkg::syndrome_of(stored(half, word));
  endfunction

  task automatic check_word(input logic half, input int word, input string what);
    logic [71:0] value;
    value = stored(half, word);
    check(value == secded_pkg::encode(expected[half][word]),
          $sformatf("%s: half %0d word %0d holds %h, expected %h", what, half, word, value,
                    secded_pkg::encode(expected[half][word])));
  endtask

  task automatic reset_and_sweep();
    idle_inputs();
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (520) @(negedge clk);
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < BANK_WORDS; w++) expected[h][w] = '0;
  endtask

  logic [7:0] masks3 [3] = '{8'h07, 8'h38, 8'hC0};

  initial begin
    idle_inputs();
    reset_and_sweep();

    // two and three partial writes to one word at every gap
    begin_case("partial writes at gaps 1 to 6");
    for (int h = 0; h < 2; h++)
      for (int first = 1; first <= 6; first++) begin
        plan.push_back(bytes(h[0], first, 8'h0F));
        gap(first - 1);
        plan.push_back(bytes(h[0], first, 8'hF0));
        run_plan();
        check_word(h[0], first, $sformatf("two writes, gap %0d", first));
        for (int second = 1; second <= 6; second++) begin
          automatic int word = 16 * first + second;
          plan.push_back(bytes(h[0], word, masks3[0]));
          gap(first - 1);
          plan.push_back(bytes(h[0], word, masks3[1]));
          gap(second - 1);
          plan.push_back(bytes(h[0], word, masks3[2]));
          run_plan();
          check_word(h[0], word, $sformatf("three writes, gaps %0d and %0d", first, second));
        end
      end
    end_case();

    // other words between the writes of one word
    begin_case("partial writes interleaved with other words");
    for (int first = 1; first <= 4; first++) begin
      automatic int word = 200 + first;
      plan.push_back(bytes(1'b0, word, 8'h03));
      for (int k = 1; k < first; k++) plan.push_back(bytes(1'b0, 300 + 8 * first + k, 8'h81));
      plan.push_back(bytes(1'b0, word, 8'h3C));
      plan.push_back(bytes(1'b1, word, 8'h0F));
      plan.push_back(bytes(1'b0, word, 8'hC0));
      plan.push_back(bytes(1'b1, word, 8'hF0));
      run_plan();
      check_word(1'b0, word, $sformatf("interleaved, gap %0d", first));
      check_word(1'b1, word, $sformatf("other half, gap %0d", first));
      for (int k = 1; k < first; k++) check_word(1'b0, 300 + 8 * first + k, "word between");
    end
    end_case();

    begin_case("full writes");
    for (int w = 400; w < 410; w++) plan.push_back(bytes(w[0], w, 8'hFF));
    run_plan();
    for (int w = 400; w < 410; w++) check_word(w[0], w, "full write");
    end_case();

    // egress reads of half 1 whose clears meet a byte write and then a check
    // write of half 0
    begin_case("clear and write of the other half in one cycle");
    plan.push_back(bytes(1'b1, 505, 8'hFF));
    plan.push_back(bytes(1'b1, 506, 8'h0F));
    run_plan();
    plan.push_back(bytes(1'b0, 507, 8'h0F));
    reads.push_back('{1'b1, 1'b1, 9'd505});
    gap(1);
    plan.push_back(bytes(1'b0, 507, 8'hF0));
    reads.push_back('0);
    reads.push_back('0);
    reads.push_back('0);
    reads.push_back('{1'b1, 1'b1, 9'd506});
    run_plan();
    check(stored(1'b1, 505) == 72'h0, "half 1 word 505 not cleared beside a byte write of half 0");
    check(stored(1'b1, 506) == 72'h0, "half 1 word 506 not cleared beside a check write of half 0");
    check_word(1'b0, 507, "write beside a clear");
    end_case();

    begin_case("egress read returns the code word and clears it");
    plan.push_back(bytes(1'b0, 450, 8'h11));
    plan.push_back(bytes(1'b0, 450, 8'h22));
    plan.push_back(bytes(1'b0, 450, 8'hCC));
    run_plan();
    begin
      logic [71:0] word;
      word = secded_pkg::encode(expected[0][450]);
      reads.push_back('{1'b1, 1'b0, 9'd450});
      fork
        run_plan();
        begin
          repeat (4) @(posedge clk);
          #1 check(read_word == word, $sformatf("read word %h, expected %h", read_word, word));
        end
      join
      check(stored(1'b0, 450) == 72'h0, "word not cleared after its read");
    end
    end_case();

    // flips before, between and after two partial writes (bytes 0 to 3, then 4 and 5)
    begin_case("single and double flips around partial writes");
    for (int scenario = 0; scenario < 10; scenario++) begin
      automatic int word = 460 + scenario;
      logic [71:0] value;
      logic [7:0] found;
      logic [7:0] wanted;
      if (scenario == 0) dut.flip_bit(1'b0, 9'(word), 40);
      if (scenario == 1) dut.flip_bit(1'b0, 9'(word), 60);
      if (scenario == 2) dut.flip_bit(1'b0, 9'(word), 64 + 3);
      if (scenario == 3) begin
        dut.flip_bit(1'b0, 9'(word), 60);
        dut.flip_bit(1'b0, 9'(word), 62);
      end
      if (scenario == 4) begin
        dut.flip_bit(1'b0, 9'(word), 60);
        dut.flip_bit(1'b0, 9'(word), 64);
      end
      if (scenario == 5) begin
        dut.flip_bit(1'b0, 9'(word), 41);
        dut.flip_bit(1'b0, 9'(word), 42);
      end
      plan.push_back(bytes(1'b0, word, 8'h0F));
      run_plan();
      if (scenario == 6) dut.flip_bit(1'b0, 9'(word), 64 + 5);
      if (scenario == 7) dut.flip_bit(1'b0, 9'(word), 9);
      if (scenario == 8) begin
        dut.flip_bit(1'b0, 9'(word), 9);
        dut.flip_bit(1'b0, 9'(word), 64 + 1);
      end
      plan.push_back(bytes(1'b0, word, 8'h30));
      run_plan();
      if (scenario == 9) dut.flip_bit(1'b0, 9'(word), 64 + 7);
      value = stored(1'b0, word);
      found = secded_pkg::syndrome_of(value);
      case (scenario)
        0, 5:    wanted = 8'h00;
        1:       wanted = secded_pkg::DATA_COLUMN[60];
        2:       wanted = 8'h08;
        3:       wanted = secded_pkg::DATA_COLUMN[60] ^ secded_pkg::DATA_COLUMN[62];
        4:       wanted = secded_pkg::DATA_COLUMN[60] ^ 8'h01;
        6:       wanted = 8'h20;
        7:       wanted = secded_pkg::DATA_COLUMN[9];
        8:       wanted = secded_pkg::DATA_COLUMN[9] ^ 8'h02;
        default: wanted = 8'h80;
      endcase
      check(found == wanted, $sformatf("scenario %0d: syndrome %h, expected %h", scenario, found, wanted));
      if (scenario inside {3, 4, 8})
        check(secded_pkg::uncorrectable(found), $sformatf("scenario %0d: syndrome %h not uncorrectable", scenario, found));
      if (scenario inside {0, 1, 2, 5, 6, 7, 9})
        check(secded_pkg::corrected_data(value[63:0], found) == expected[0][word],
              $sformatf("scenario %0d: corrected data wrong", scenario));
    end
    end_case();

    // A check bit flipped after the first write's check bits landed stays
    // in the word only if the next write reads them from the RAM. The second
    // write here forwards them, and a full write reads nothing.
    begin_case("check bit flips overwritten by the next write");
    plan.push_back(bytes(1'b0, 480, 8'h0F));
    gap(1);
    plan.push_back(bytes(1'b0, 480, 8'hF0));
    fork
      run_plan();
      begin
        repeat (5) @(posedge clk);
        #1 dut.flip_bit(1'b0, 9'd480, 64 + 2);
      end
    join
    check(syndrome(1'b0, 480) == 8'h00, $sformatf("flip under a forwarded write: syndrome %h, expected 00", syndrome(1'b0, 480)));
    dut.flip_bit(1'b0, 9'd481, 64 + 6);
    plan.push_back(bytes(1'b0, 481, 8'hFF));
    run_plan();
    check(syndrome(1'b0, 481) == 8'h00, $sformatf("flip under a full write: syndrome %h, expected 00", syndrome(1'b0, 481)));
    end_case();

    begin_case("sweep of one half while the other is written");
    plan.push_back(bytes(1'b0, 500, 8'h0F));
    plan.push_back(bytes(1'b0, 500, 8'hF0));
    run_plan();
    @(negedge clk);
    sweep_start = 1'b1;
    sweep_half = 1'b0;
    @(negedge clk);
    sweep_start = 1'b0;
    for (int w = 0; w < 40; w++) begin
      plan.push_back(bytes(1'b1, 150 + w, 8'h0F));
      plan.push_back(bytes(1'b1, 150 + w, 8'hF0));
    end
    run_plan();
    wait (!sweep_busy);
    for (int w = 0; w < BANK_WORDS; w++) expected[0][w] = '0;
    for (int w = 0; w < BANK_WORDS; w++) check(stored(1'b0, w) == 72'h0, $sformatf("half 0 word %0d not swept", w));
    for (int w = 0; w < 40; w++) check_word(1'b1, 150 + w, "written during the other half's sweep");
    end_case();

    begin_case("batch in the first cycles after a sweep");
    @(negedge clk);
    sweep_start = 1'b1;
    sweep_half = 1'b1;
    @(negedge clk);
    sweep_start = 1'b0;
    @(negedge clk);
    while (sweep_busy) @(negedge clk);
    for (int w = 0; w < BANK_WORDS; w++) expected[1][w] = '0;
    plan.push_back(bytes(1'b1, 0, 8'h01));
    plan.push_back(bytes(1'b1, 0, 8'h02));
    plan.push_back(bytes(1'b1, 511, 8'h0F));
    plan.push_back(bytes(1'b1, 0, 8'hFC));
    plan.push_back(bytes(1'b1, 511, 8'hF0));
    run_plan();
    check_word(1'b1, 0, "first word after the sweep");
    check_word(1'b1, 511, "last word after the sweep");
    end_case();

    // reset while both words are in the pipeline, as the last head is taken,
    // then the same words in the next batch
    begin_case("core reset in the write pipeline");
    fork
      begin
        plan.push_back(bytes(1'b0, 20, 8'h0F));
        plan.push_back(bytes(1'b0, 21, 8'h0F));
        plan.push_back(bytes(1'b0, 20, 8'hF0));
        plan.push_back(bytes(1'b0, 21, 8'hF0));
        run_plan();
      end
      begin
        repeat (5) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    join
    repeat (520) @(negedge clk);
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < BANK_WORDS; w++) begin
        expected[h][w] = '0;
        if (stored(h[0], w) != 72'h0) check(1'b0, $sformatf("half %0d word %0d not zero after reset", h, w));
      end
    check(stored(1'b0, 20) == 72'h0 && stored(1'b0, 21) == 72'h0, "pipeline words not zero after reset");
    plan.push_back(bytes(1'b0, 20, 8'h3C));
    plan.push_back(bytes(1'b0, 21, 8'hC3));
    plan.push_back(bytes(1'b0, 20, 8'hC3));
    plan.push_back(bytes(1'b0, 21, 8'h3C));
    run_plan();
    check_word(1'b0, 20, "next batch, word 20");
    check_word(1'b0, 21, "next batch, word 21");
    end_case();

    // Words 0 to 37 of half 1 hold a batch and word 38 a marker. The sweep
    // with top 37 must take 38 cycles, clear the batch and keep the marker.
    begin_case("sweep up to its top word and no further");
    begin
      int top, length;
      top = 37;
      for (int w = 0; w <= top + 1; w++) plan.push_back(bytes(1'b1, w, w % 3 == 0 ? 8'hFF : 8'h3C));
      plan.push_back(bytes(1'b1, 1, 8'hC3));
      run_plan();
      @(negedge clk);
      sweep_start = 1'b1;
      sweep_half = 1'b1;
      sweep_top = 9'(top);
      @(negedge clk);
      idle_inputs();
      length = 0;
      while (sweep_busy && length < 600) begin
        @(negedge clk);
        length++;
      end
      check(length == top + 1, $sformatf("sweep to word %0d took %0d cycles, %0d expected", top, length, top + 1));
      for (int w = 0; w <= top; w++) expected[1][w] = '0;
      for (int w = 0; w < BANK_WORDS; w++) check_word(1'b1, w, "after the sweep to word 37");
      check(stored(1'b1, top + 1) != 72'h0, "marker above the top cleared");
      check_word(1'b0, 20, "other half, word 20");
      check_word(1'b0, 21, "other half, word 21");

      // the same half swept again up to word 0 only, then whole
      @(negedge clk);
      sweep_start = 1'b1;
      sweep_half = 1'b1;
      sweep_top = 9'd0;
      @(negedge clk);
      idle_inputs();
      length = 0;
      while (sweep_busy && length < 600) begin
        @(negedge clk);
        length++;
      end
      check(length == 1, $sformatf("sweep to word 0 took %0d cycles, 1 expected", length));
      check_word(1'b1, top + 1, "marker after the sweep to word 0");
      @(negedge clk);
      sweep_start = 1'b1;
      sweep_half = 1'b1;
      @(negedge clk);
      idle_inputs();
      while (sweep_busy) @(negedge clk);
      expected[1][top + 1] = '0;
      check_word(1'b1, top + 1, "marker after the whole sweep");
    end
    end_case();

    finish_report();
  end

endmodule
