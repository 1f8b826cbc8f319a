module write_watermark
  import c2r_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int SET_DEPTH   = 8,
  parameter int LANDING     = 4
)(
  input  logic            clk,
  input  logic            rst,

  input  logic            start,
  input  logic [5:0]      slices,
  input  logic [3:0][9:0] lane_rows,

  input  chunk_t          chunk [LANES],
  input  logic            crossbar_ready,
  input  logic            set_done,

  input  logic [16:0]     block_end_bytes,
  output logic [16:0]     watermark,
  output logic            rows_landed
);

  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int SET_BITS   = $clog2(SET_DEPTH);

  // batch taken a cycle after the grant
  // The grant comes from two units away, so it is registered here first.
  // A chunk can already be taken in the cycle of the registered start, and
  // it is counted from the cleared state with the new batch's rows, which
  // hold from the header until batch_end.
  logic             restart;
  logic [5:0]       last_pass;
  logic [3:0][9:0]  rows_of;
  logic             generation;

  always_ff @(posedge clk) restart <= !rst && start;

  always_ff @(posedge clk)
    if (rst) begin
      rows_of    <= '0;
      last_pass  <= '0;
      generation <= 1'b0;
    end else if (restart) begin
      rows_of    <= lane_rows;
      last_pass  <= slices - 6'd1;
      generation <= !generation;
    end

  // take: a lane's chunks are its slices, pass by pass over its rows
  logic [LANES-1:0]       counted, marked;
  logic [LANES-1:0][5:0]  pass, pass_now;
  logic [LANES-1:0][9:0]  row, row_now, rows_now;
  logic [5:0]             last_now;
  logic                   take;

  always_comb begin
    take = 1'b0;
    last_now = restart ? slices - 6'd1 : last_pass;
    for (int l = 0; l < LANES; l++) begin
      pass_now[l] = restart ? '0 : pass[l];
      row_now[l]  = restart ? '0 : row[l];
      rows_now[l] = restart ? lane_rows[l] : rows_of[l];
      counted[l]  = crossbar_ready && chunk[l].valid;
      marked[l]   = counted[l] && pass_now[l] == last_now;
      take |= counted[l];
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      pass <= '0;
      row  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++)
        if (counted[l]) begin
          if (row_now[l] + 10'd1 == rows_now[l]) begin
            row[l]  <= '0;
            pass[l] <= pass_now[l] + 6'd1;
          end else begin
            row[l]  <= row_now[l] + 10'd1;
            pass[l] <= pass_now[l];
          end
        end else begin
          row[l]  <= row_now[l];
          pass[l] <= pass_now[l];
        end
    end

  // staged take, ends of the last slices
  logic                   staged_take;
  logic [LANES-1:0]       staged_marked;
  logic [LANES-1:0][16:0] staged_end;

  always_ff @(posedge clk) begin
    staged_take   <= !rst && take;
    staged_marked <= rst ? '0 : marked;
    for (int l = 0; l < LANES; l++)
      staged_end[l] <= 17'(chunk[l].address) + 17'(chunk[l].length);
  end

  // sets leave the centre in the order they were taken
  logic [LANES:0]        sets [SET_DEPTH];
  logic [SET_BITS:0]     set_head, set_tail;
  logic [LANES:0]        set_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_head <= '0;
      set_tail <= '0;
    end else begin
      if (staged_take) set_tail <= set_tail + 1'b1;
      if (set_done) set_head <= set_head + 1'b1;
    end
    if (staged_take) sets[set_tail[SET_BITS-1:0]] <= {generation, staged_marked};
  end

  assign set_out = sets[set_head[SET_BITS-1:0]];

  // set_done follows the centre's last issue of a set by a cycle, and the
  // writes reach the block RAM on the edge that ends the fifth cycle after
  // that issue, so the landed pointers move on that edge
  logic [LANES-1:0] landing [LANDING];

  always_ff @(posedge clk)
    for (int k = 0; k < LANDING; k++)
      if (rst || restart) landing[k] <= '0;
      else if (k == 0) landing[0] <= set_done && set_out[LANES] == generation ? set_out[LANES-1:0] : '0;
      else landing[k] <= landing[k-1];

  // per lane queue of last slice ends: written at the take, landed, released
  logic [LANES-1:0][QUEUE_BITS:0] write_pointer, landed_pointer, read_pointer;
  logic [LANES-1:0][16:0]         head_end;
  logic                           lost;
  logic [LANES-1:0]               full;

  for (genvar l = 0; l < LANES; l++) begin : queues
    logic [16:0] ends [QUEUE_DEPTH];

    assign full[l] = write_pointer[l] - read_pointer[l] == (QUEUE_BITS+1)'(QUEUE_DEPTH);

    always_ff @(posedge clk)
      if (staged_marked[l] && !full[l]) ends[write_pointer[l][QUEUE_BITS-1:0]] <= staged_end[l];

    assign head_end[l] = ends[read_pointer[l][QUEUE_BITS-1:0]];
  end

  // release four rows at a time, in row order
  logic [9:0]       group;
  logic [LANES-1:0] present, ready;
  logic             release_group;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      present[l] = group < rows_of[l];
      ready[l]   = !present[l] || landed_pointer[l] != read_pointer[l];
    end
    release_group = !lost && group < rows_of[0] && ready == '1;
  end

  logic [LANES-1:0]       released;
  logic [LANES-1:0][16:0] released_end;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_pointer  <= '0;
      landed_pointer <= '0;
      read_pointer   <= '0;
      group          <= '0;
      lost           <= 1'b0;
      released       <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (staged_marked[l]) write_pointer[l] <= write_pointer[l] + 1'b1;
        if (landing[LANDING-1][l]) landed_pointer[l] <= landed_pointer[l] + 1'b1;
        if (release_group && present[l]) read_pointer[l] <= read_pointer[l] + 1'b1;
      end
      // a lane far ahead of the others stops the watermark, the seal then covers the batch
      if ((staged_marked & full) != '0) lost <= 1'b1;
      if (release_group) group <= group + 10'd1;
      released <= release_group ? present : '0;
    end
    released_end <= head_end;
  end

  // largest released end inside the builder's block
  logic [1:0][16:0] pair_most;
  logic [16:0]      most;

  always_ff @(posedge clk)
    if (rst || restart) begin
      pair_most <= '0;
      most      <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [16:0] low, high;
        low  = released[2*p] && released_end[2*p] <= block_end_bytes ? released_end[2*p] : '0;
        high = released[2*p+1] && released_end[2*p+1] <= block_end_bytes ? released_end[2*p+1] : '0;
        pair_most[p] <= low > high ? low : high;
      end
      most <= pair_most[0] > pair_most[1] ? pair_most[0] : pair_most[1];
    end

  always_ff @(posedge clk)
    if (rst || restart) watermark <= '0;
    else if (most > watermark) watermark <= most;

  always_ff @(posedge clk) rows_landed <= !rst && !restart && !lost && group == rows_of[0];

`ifndef SYNTHESIS
  logic [SET_BITS:0] sets_held;

  assign sets_held = set_tail - set_head;

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(set_done && sets_held == '0))
        else $error("write_watermark: set done with no set taken");
      assert (32'(sets_held) <= SET_DEPTH)
        else $error("write_watermark: set queue overflow");
    end
`endif

endmodule
