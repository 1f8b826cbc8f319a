// testbench processes use blocking assignments on the falling edge
/* verilator lint_off BLKSEQ */
module tb_scatter;
  import c2r_pkg::*;
  import front_pkg::*;

  `include "check.svh"

  logic         clk;
  logic         rst;
  logic         restart;
  logic         granted;
  logic         crossbar_ready;
  scatter_req_t data_req [LANES];
  scatter_req_t slice_req [LANES];
  logic         data_ready [LANES];
  logic         slice_ready [LANES];
  logic             base_write;
  logic [5:0]       base_group;
  logic [3:0][12:0] base_words;
  chunk_t       chunk [LANES];
  logic         busy [LANES];

  initial begin
    clk = 1'b0;
    forever #5333 clk = !clk;
  end

  // each lane alone, its own room standing for the set
  for (genvar i = 0; i < LANES; i++) begin : lanes
    scatter_lane lane (
      .clk, .rst, .restart, .granted,
      .data_req (data_req[i]), .set_ready (data_ready[i]), .data_ready (data_ready[i]),
      .slice_req (slice_req[i]), .slice_ready (slice_ready[i]),
      .base_write, .base_group, .base_words,
      .chunk (chunk[i]), .crossbar_ready, .busy (busy[i])
    );
  end

  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  // base tables of the lanes, loaded a row a cycle as the cursor engine does
  logic [16:0] bases [MAX_PARTS];

  task automatic load_bases();
    for (int group = 0; group < MAX_PARTS / LANES; group++) begin
      @(negedge clk);
      base_write = 1'b1;
      base_group = 6'(group);
      for (int i = 0; i < LANES; i++) base_words[i] = bases[LANES * group + i][15:3];
    end
    @(negedge clk);
    base_write = 1'b0;
  endtask

  // requests waiting at the chunker and the metadata lanes
  scatter_req_t data_waiting [LANES][$];
  scatter_req_t slice_waiting [LANES][$];
  bit           data_shown [LANES];
  bit           slice_shown [LANES];
  int           data_rate, slice_rate, ready_rate;

  typedef struct {
    chunk_t chunk;
    int     taken;
    bit     slice;
  } expected_t;

  expected_t expected [LANES][$];
  int        taken_data [LANES];
  int        taken_slice [LANES];
  int        chunks_out [LANES];
  bit        reset_seen_ready;

  function automatic scatter_req_t random_request(input int largest_offset);
    scatter_req_t request;
    request.valid = 1'b1;
    request.partition = 8'($urandom_range(MAX_PARTS - 1, 0));
    request.offset = 17'($urandom_range(32'(largest_offset), 0));
    request.data = $urandom;
    request.length = 3'($urandom_range(4, 1));
    return request;
  endfunction

  function automatic chunk_t chunk_of(input scatter_req_t request);
    chunk_t result;
    result.valid = request.valid;
    result.address = 16'(bases[request.partition] + request.offset);
    result.length = request.length;
    result.data = request.data;
    return result;
  endfunction

  // Inputs are driven 2 ps after the falling edge, so that the main process
  // has set its controls, and sampled once the outputs settle.
  always @(negedge clk) begin
    #2;
    for (int i = 0; i < LANES; i++) begin
      data_req[i] = '0;
      slice_req[i] = '0;
      if (data_waiting[i].size() != 0 && (data_shown[i] || int'($urandom_range(99, 0)) < data_rate)) begin
        data_req[i] = data_waiting[i][0];
        data_shown[i] = 1'b1;
      end
      if (slice_waiting[i].size() != 0 && (slice_shown[i] || int'($urandom_range(99, 0)) < slice_rate)) begin
        slice_req[i] = slice_waiting[i][0];
        slice_shown[i] = 1'b1;
      end
    end
    crossbar_ready = int'($urandom_range(99, 0)) < ready_rate;
    #1;

    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        if (data_ready[i] || slice_ready[i]) reset_seen_ready = 1'b1;
        continue;
      end
      if (restart) continue;

      // chunker first, metadata lane only when the chunker has nothing
      if (data_req[i].valid && slice_req[i].valid)
        check(!slice_ready[i], $sformatf("lane %0d: slice_ready with a chunker request waiting", i));
      if (data_req[i].valid && data_ready[i]) begin
        expected[i].push_back('{chunk: chunk_of(data_req[i]), taken: cycle, slice: 1'b0});
        void'(data_waiting[i].pop_front());
        data_shown[i] = 1'b0;
        taken_data[i]++;
      end else if (slice_req[i].valid && slice_ready[i]) begin
        expected[i].push_back('{chunk: chunk_of(slice_req[i]), taken: cycle, slice: 1'b1});
        void'(slice_waiting[i].pop_front());
        slice_shown[i] = 1'b0;
        taken_slice[i]++;
      end

      // crossbar side
      if (chunk[i].valid) begin
        check(granted, $sformatf("lane %0d: chunk presented before the grant", i));
        if (crossbar_ready) begin
          if (expected[i].size() == 0) check(1'b0, $sformatf("lane %0d: chunk %h that was never requested", i, chunk[i]));
          else begin
            expected_t want;
            want = expected[i].pop_front();
            check(chunk[i] == want.chunk,
                  $sformatf("lane %0d: chunk address %h length %0d data %h, want %h %0d %h (%s)", i,
                            chunk[i].address, chunk[i].length, chunk[i].data, want.chunk.address,
                            want.chunk.length, want.chunk.data, want.slice ? "slice" : "chunker"));
          end
          chunks_out[i]++;
        end
      end else if (granted && expected[i].size() != 0 && expected[i][0].taken <= cycle - 2)
        check(1'b0, $sformatf("lane %0d: head chunk taken at cycle %0d not presented at cycle %0d",
                              i, expected[i][0].taken, cycle));
      check(busy[i] || expected[i].size() == 0 || expected[i][expected[i].size() - 1].taken == cycle,
            $sformatf("lane %0d: busy low with %0d chunks held", i, expected[i].size()));
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic new_bases(input int largest);
    for (int p = 0; p < MAX_PARTS; p++) bases[p] = 17'($urandom_range(32'(largest), 0)) & ~17'd7;
    load_bases();
  endtask

  task automatic queue_requests(input logic [1:0] lane, input int data_count, input int slice_count, input int largest_offset);
    for (int n = 0; n < data_count; n++) data_waiting[lane].push_back(random_request(largest_offset));
    for (int n = 0; n < slice_count; n++) slice_waiting[lane].push_back(random_request(largest_offset));
  endtask

  function automatic int waiting();
    int total;
    total = 0;
    for (int i = 0; i < LANES; i++) total += data_waiting[i].size() + slice_waiting[i].size() + expected[i].size();
    return total;
  endfunction

  task automatic drain(input string what, input int limit);
    int waited;
    waited = 0;
    while (waiting() != 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    cycles(3);
    check(waiting() == 0, $sformatf("%s: %0d requests and chunks left after %0d cycles", what, waiting(), limit));
    for (int i = 0; i < LANES; i++) check(!busy[i], $sformatf("%s: lane %0d busy when empty", what, i));
  endtask

  task automatic clear_counts();
    for (int i = 0; i < LANES; i++) begin
      taken_data[i] = 0;
      taken_slice[i] = 0;
      chunks_out[i] = 0;
    end
  endtask

  task automatic forget_all();
    for (int i = 0; i < LANES; i++) begin
      data_waiting[i].delete();
      slice_waiting[i].delete();
      expected[i].delete();
      data_shown[i] = 1'b0;
      slice_shown[i] = 1'b0;
    end
  endtask

  initial begin : main
    int out_before [LANES];

    rst = 1'b1;
    restart = 1'b0;
    granted = 1'b1;
    base_write = 1'b0;
    data_rate = 100;
    slice_rate = 100;
    ready_rate = 100;
    new_bases(60000);
    cycles(5);
    rst = 1'b0;
    cycles(2);

    begin_case("chunk address is the block base plus the offset, length and data kept");
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 1500, 500, 4000);
    data_rate = 70;
    slice_rate = 70;
    drain("random requests", 20000);
    end_case();

    begin_case("bases at the top of the half and offsets up to 65,535");
    for (int p = 0; p < MAX_PARTS; p++) bases[p] = 17'(65536 - 8 * (p + 1));
    load_bases();
    for (int i = 0; i < LANES; i++)
      for (int n = 0; n < 300; n++) begin
        scatter_req_t request;
        request = random_request(7);
        if (n % 3 == 0) begin
          request.partition = 8'd255;
          request.offset = 17'(65535 - bases[255]) - 17'($urandom_range(3, 0));
        end
        data_waiting[i].push_back(request);
      end
    drain("high addresses", 5000);
    for (int i = 0; i < LANES; i++) bases[i] = 17'd0;
    load_bases();
    for (int i = 0; i < LANES; i++) begin
      data_waiting[i].push_back('{valid: 1'b1, partition: 8'(i), offset: 17'd65535, data: 32'hA5A5_0000 + 32'(i), length: 3'd1});
    end
    drain("last byte", 100);
    new_bases(60000);
    end_case();

    begin_case("chunker requests go ahead of slice requests");
    clear_counts();
    data_rate = 50;
    slice_rate = 100;
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 400, 400, 2000);
    cycles(300);
    for (int i = 0; i < LANES; i++)
      check(taken_data[i] > 0 && taken_slice[i] > 0,
            $sformatf("lane %0d: %0d chunker and %0d slice requests taken while both wait", i, taken_data[i], taken_slice[i]));
    drain("both sources", 5000);
    end_case();

    begin_case("one chunk a cycle on every lane with the crossbar ready");
    clear_counts();
    data_rate = 100;
    slice_rate = 100;
    ready_rate = 100;
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 500, 0, 60000);
    cycles(400);
    for (int i = 0; i < LANES; i++)
      check(chunks_out[i] >= 397, $sformatf("lane %0d: %0d chunks in 400 cycles", i, chunks_out[i]));
    drain("full rate", 1000);
    clear_counts();
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 0, 500, 60000);
    cycles(400);
    for (int i = 0; i < LANES; i++)
      check(chunks_out[i] >= 397, $sformatf("lane %0d: %0d slice chunks in 400 cycles", i, chunks_out[i]));
    drain("full rate slices", 1000);
    end_case();

    begin_case("a queue of four while the crossbar holds");
    clear_counts();
    ready_rate = 0;
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 20, 20, 3000);
    cycles(40);
    for (int i = 0; i < LANES; i++) begin
      check(taken_data[i] + taken_slice[i] == 4,
            $sformatf("lane %0d: %0d requests taken with the crossbar held, want 4", i, taken_data[i] + taken_slice[i]));
      check(!data_ready[i] && !slice_ready[i], $sformatf("lane %0d: ready with a full queue", i));
    end
    ready_rate = 100;
    drain("after the hold", 1000);
    end_case();

    begin_case("a queue of four filled with gaps while the crossbar holds");
    clear_counts();
    ready_rate = 0;
    data_rate = 30;
    slice_rate = 0;
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 20, 0, 3000);
    cycles(120);
    for (int i = 0; i < LANES; i++)
      check(taken_data[i] == 4, $sformatf("lane %0d: %0d requests taken with gaps and the crossbar held, want 4",
                                          i, taken_data[i]));
    ready_rate = 100;
    data_rate = 100;
    slice_rate = 100;
    drain("after the hold with gaps", 1000);
    end_case();

    begin_case("no chunk before the grant, queued chunks leave after it");
    clear_counts();
    granted = 1'b0;
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 3, 3, 3000);
    cycles(50);
    for (int i = 0; i < LANES; i++) begin
      check(chunks_out[i] == 0, $sformatf("lane %0d: %0d chunks taken before the grant", i, chunks_out[i]));
      check(taken_data[i] + taken_slice[i] == 4, $sformatf("lane %0d: %0d requests queued before the grant", i,
                                                            taken_data[i] + taken_slice[i]));
      check(busy[i], $sformatf("lane %0d: busy low while holding chunks", i));
    end
    granted = 1'b1;
    drain("after the grant", 500);
    end_case();

    begin_case("random gaps and crossbar back-pressure over new bases");
    data_rate = 60;
    slice_rate = 40;
    ready_rate = 55;
    for (int batch = 0; batch < 6; batch++) begin
      new_bases(50000);
      for (int i = 0; i < LANES; i++) queue_requests(2'(i), int'($urandom_range(400, 50)), int'($urandom_range(300, 0)), 15000);
      drain($sformatf("batch %0d", batch), 20000);
    end
    end_case();

    begin_case("restart drops every queued chunk, a request in the next cycle is taken");
    ready_rate = 0;
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 10, 10, 3000);
    cycles(20);
    restart = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      data_waiting[i].delete();
      slice_waiting[i].delete();
      data_shown[i] = 1'b0;
      slice_shown[i] = 1'b0;
    end
    cycles(1);
    restart = 1'b0;
    for (int i = 0; i < LANES; i++) expected[i].delete();
    data_rate = 100;
    ready_rate = 100;
    clear_counts();
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 2, 0, 3000);
    cycles(1);
    for (int i = 0; i < LANES; i++) check(taken_data[i] == 1, $sformatf("lane %0d: request in the first cycle after restart not taken", i));
    drain("after restart", 200);
    end_case();

    begin_case("reset in mid-traffic, then a request in the first cycle after it");
    data_rate = 80;
    slice_rate = 80;
    ready_rate = 50;
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 200, 200, 3000);
    cycles(60);
    rst = 1'b1;
    forget_all();
    cycles(4);
    rst = 1'b0;
    for (int i = 0; i < LANES; i++) check(!busy[i], $sformatf("lane %0d: busy after reset", i));
    out_before = chunks_out;
    cycles(5);
    for (int i = 0; i < LANES; i++) check(chunks_out[i] == out_before[i], $sformatf("lane %0d: chunk after reset with nothing requested", i));
    rst = 1'b1;
    cycles(1);
    rst = 1'b0;
    data_rate = 100;
    clear_counts();
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 50, 0, 3000);
    cycles(1);
    for (int i = 0; i < LANES; i++) check(taken_data[i] == 1, $sformatf("lane %0d: request in the first cycle after reset not taken", i));
    drain("after reset", 2000);
    end_case();

    begin_case("no request taken while in reset");
    reset_seen_ready = 1'b0;
    ready_rate = 100;
    for (int i = 0; i < LANES; i++) queue_requests(2'(i), 40, 40, 3000);
    cycles(10);
    rst = 1'b1;
    cycles(6);
    rst = 1'b0;
    check(!reset_seen_ready, "data_ready or slice_ready high while rst is high");
    for (int i = 0; i < LANES; i++) expected[i].delete();
    drain("after the reset check", 2000);
    end_case();

    finish_report();
  end

  initial begin
    wait (cycle >= 200_000);
    $display("MISS time-out after 200,000 cycles");
    $display("%0d passed, %0d failed", cases_passed, cases_failed + 1);
    $fatal(1, "time-out");
  end

endmodule
