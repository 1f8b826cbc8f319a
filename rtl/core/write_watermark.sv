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
  // it is counted from the cleared state.
  logic restart;
  logic generation;

  always_ff @(posedge clk) restart <= !rst && start;

  always_ff @(posedge clk)
    if (rst)          generation <= 1'b0;
    else if (restart) generation <= !generation;

  // sizes of the batch, copied every cycle
  // The parser holds lane_rows and slices from the header until batch_end,
  // and every chunk of a batch is taken between its grant and its
  // batch_end, so the copies hold the batch's sizes whenever one is counted.
  logic [3:0][9:0]  rows_copy;
  logic [5:0]       last_copy;
  logic [LANES-1:0] single_row;
  logic             one_slice;

  always_ff @(posedge clk) begin
    rows_copy <= lane_rows;
    last_copy <= slices - 6'd1;
    one_slice <= slices == 6'd1;
    for (int l = 0; l < LANES; l++) single_row[l] <= lane_rows[l] == 10'd1;
  end

  // take: a lane's chunks are its slices, pass by pass over its rows
  // Each lane counts the rows left in its pass and keeps as flags whether
  // the next chunk ends the pass and whether the pass is the last, so the
  // crossbar's late ready only selects among values formed from registers.
  logic [LANES-1:0]       counted, marked;
  logic [LANES-1:0][5:0]  pass, pass_now;
  logic [LANES-1:0][9:0]  left, left_now;
  logic [LANES-1:0]       wrap, wrap_now, on_last, on_last_now;
  logic                   take;

  always_comb begin
    take = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      left_now[l]    = restart ? rows_copy[l] : left[l];
      pass_now[l]    = restart ? '0 : pass[l];
      wrap_now[l]    = restart ? single_row[l] : wrap[l];
      on_last_now[l] = restart ? one_slice : on_last[l];
      counted[l]     = crossbar_ready && chunk[l].valid;
      marked[l]      = counted[l] && on_last_now[l];
      take |= counted[l];
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      left    <= '0;
      pass    <= '0;
      wrap    <= '0;
      on_last <= '0;
    end else begin
      for (int l = 0; l < LANES; l++)
        if (counted[l] && wrap_now[l]) begin
          left[l]    <= rows_copy[l];
          pass[l]    <= pass_now[l] + 6'd1;
          wrap[l]    <= single_row[l];
          on_last[l] <= pass_now[l] + 6'd1 == last_copy;
        end else if (counted[l]) begin
          left[l]    <= left_now[l] - 10'd1;
          pass[l]    <= pass_now[l];
          wrap[l]    <= left_now[l] == 10'd2;
          on_last[l] <= on_last_now[l];
        end else begin
          left[l]    <= left_now[l];
          pass[l]    <= pass_now[l];
          wrap[l]    <= wrap_now[l];
          on_last[l] <= on_last_now[l];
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

  // set_done comes at the earliest three cycles after the pop of a set's
  // last write from the bank queues, so its writes are in the block RAM by
  // the edge on which the landed pointers move, four cycles later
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

    // a difference of QUEUE_DEPTH compared bitwise, to keep a carry chain off
    // the registered release
    assign full[l] = write_pointer[l] == {!read_pointer[l][QUEUE_BITS], read_pointer[l][QUEUE_BITS-1:0]};

    always_ff @(posedge clk)
      if (staged_marked[l] && !full[l]) ends[write_pointer[l][QUEUE_BITS-1:0]] <= staged_end[l];

    assign head_end[l] = ends[read_pointer[l][QUEUE_BITS-1:0]];
  end

  // release four rows at a time, in row order
  // Each lane counts its rows left and keeps as flags whether it has a row
  // in the next group and whether that row is its last. The release of each
  // lane (advance) is registered a cycle ahead for both outcomes of the
  // current release, because the pointer compare over all lanes and its
  // fan-out to every lane's pointer and count missed core_clk in one cycle.
  logic [LANES-1:0][9:0] rows_left;
  logic [LANES-1:0]      present, last_row, advance;
  logic                  release_group;

  assign release_group = advance[0];

  // next release for a held and for a moved group
  logic [LANES-1:0][QUEUE_BITS:0] landed_next;
  logic [LANES-1:0]               present_held, present_moved, ready_held, ready_moved;
  logic                           lost_next, group_held, group_moved;
  logic [LANES-1:0]               advance_next;

  always_comb begin
    lost_next = lost || (staged_marked & full) != '0;
    for (int l = 0; l < LANES; l++) begin
      landed_next[l]   = landed_pointer[l] + (QUEUE_BITS+1)'(landing[LANDING-1][l]);
      present_held[l]  = present[l];
      present_moved[l] = present[l] && !last_row[l];
      ready_held[l]    = !present_held[l] || landed_next[l] != read_pointer[l];
      ready_moved[l]   = !present_moved[l] || landed_next[l] != read_pointer[l] + 1'b1;
    end
    group_held  = !lost_next && present_held[0] && ready_held == '1;
    group_moved = !lost_next && present_moved[0] && ready_moved == '1;

    if (rst || restart)     advance_next = '0;
    else if (release_group) advance_next = group_moved ? present_moved : '0;
    else                    advance_next = group_held ? present_held : '0;
  end

  always_ff @(posedge clk) advance <= advance_next;

  logic [LANES-1:0]       released, released_inside, released_whole;
  logic [LANES-1:0][16:0] released_end, released_word_end;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      write_pointer  <= '0;
      landed_pointer <= '0;
      read_pointer   <= '0;
      lost           <= 1'b0;
      released       <= '0;
      for (int l = 0; l < LANES; l++) begin
        rows_left[l] <= rst ? '0 : lane_rows[l];
        present[l]   <= !rst && lane_rows[l] != '0;
        last_row[l]  <= !rst && lane_rows[l] == 10'd1;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (staged_marked[l]) write_pointer[l] <= write_pointer[l] + 1'b1;
        if (landing[LANDING-1][l]) landed_pointer[l] <= landed_pointer[l] + 1'b1;
        if (advance[l]) begin
          read_pointer[l] <= read_pointer[l] + 1'b1;
          rows_left[l]    <= rows_left[l] - 10'd1;
          present[l]      <= !last_row[l];
          last_row[l]     <= rows_left[l] == 10'd2;
        end
      end
      // a lane far ahead of the others stops the watermark, the seal then covers the batch
      if ((staged_marked & full) != '0) lost <= 1'b1;
      released <= advance;
    end
    released_end <= head_end;
    for (int l = 0; l < LANES; l++) begin
      released_inside[l]   <= head_end[l] <= block_end_bytes;
      released_whole[l]    <= head_end[l] == block_end_bytes;
      released_word_end[l] <= {head_end[l][16:3] + 14'(head_end[l][2:0] != '0), 3'b000};
    end
  end

  // largest released end inside the builder's block
  // The end is compared in the cycle of its release with a bound that the
  // builder formed a cycle before. The bound is zero unless the builder holds
  // a block of the followed half, and within that batch it only grows, so an
  // older bound can only leave a release out, which keeps the watermark
  // lower, never higher. Rows are released in row order and a block's rows
  // lie in row order, so the release that ends at the block's last byte
  // completes the block, and its end is rounded up to the word, which lets
  // the builder read the block's partly filled last word.
  logic [1:0][16:0] pair_most;
  logic [16:0]      most;

  always_ff @(posedge clk)
    if (rst || restart) begin
      pair_most <= '0;
      most      <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic [16:0] low, high;
        low  = !(released[2*p] && released_inside[2*p]) ? '0 :
               released_whole[2*p] ? released_word_end[2*p] : released_end[2*p];
        high = !(released[2*p+1] && released_inside[2*p+1]) ? '0 :
               released_whole[2*p+1] ? released_word_end[2*p+1] : released_end[2*p+1];
        pair_most[p] <= low > high ? low : high;
      end
      most <= pair_most[0] > pair_most[1] ? pair_most[0] : pair_most[1];
    end

  always_ff @(posedge clk)
    if (rst || restart) watermark <= '0;
    else if (most > watermark) watermark <= most;

  always_ff @(posedge clk) rows_landed <= !rst && !restart && !lost && !present[0];

`ifndef SYNTHESIS
  logic [SET_BITS:0] sets_held;
  logic [5:0]        slices_at_start;
  logic [3:0][9:0]   rows_at_start;

  assign sets_held = set_tail - set_head;

  // the pass count of each lane against a plain row counter with the sizes
  // taken at the start
  logic [3:0][9:0]       rows_of;
  logic [5:0]            last_pass;
  logic [LANES-1:0][9:0] shadow_row;
  logic [LANES-1:0][5:0] shadow_pass;
  logic [LANES-1:0]      shadow_marked;

  always_ff @(posedge clk)
    if (restart) begin
      rows_of   <= lane_rows;
      last_pass <= slices - 6'd1;
    end

  always_comb
    for (int l = 0; l < LANES; l++)
      shadow_marked[l] = counted[l] && (restart ? '0 : shadow_pass[l]) == (restart ? slices - 6'd1 : last_pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_row  <= '0;
      shadow_pass <= '0;
    end else
      for (int l = 0; l < LANES; l++) begin
        logic [9:0] row_now, rows_now;
        logic [5:0] pass_start;
        row_now    = restart ? '0 : shadow_row[l];
        rows_now   = restart ? lane_rows[l] : rows_of[l];
        pass_start = restart ? '0 : shadow_pass[l];
        shadow_row[l]  <= row_now;
        shadow_pass[l] <= pass_start;
        if (counted[l]) begin
          if (row_now + 10'd1 == rows_now) begin
            shadow_row[l]  <= '0;
            shadow_pass[l] <= pass_start + 6'd1;
          end else begin
            shadow_row[l] <= row_now + 10'd1;
          end
        end
      end
    if (!rst) begin
      assert (marked == shadow_marked)
        else $error("write_watermark: last slices %b, a row counter gives %b", marked, shadow_marked);
      assert (!(take && !restart && (lane_rows != rows_of || slices - 6'd1 != last_pass)))
        else $error("write_watermark: chunk counted after the batch's sizes changed");
    end
  end

  // the batch's sizes are taken a cycle after the grant, so they must hold over it
  always_ff @(posedge clk) begin
    slices_at_start <= slices;
    rows_at_start   <= lane_rows;
    if (!rst && restart)
      assert (slices == slices_at_start && lane_rows == rows_at_start)
        else $error("write_watermark: slices or lane rows changed in the cycle after the grant");
  end

  // registered release, last row flag and full test against the expressions
  // they replaced
  logic [LANES-1:0] ready_compared, advance_compared;

  always_comb begin
    for (int l = 0; l < LANES; l++) ready_compared[l] = !present[l] || landed_pointer[l] != read_pointer[l];
    advance_compared = !lost && present[0] && ready_compared == '1 ? present : '0;
  end

  always_ff @(posedge clk)
    if (!rst) begin
      assert (advance == advance_compared)
        else $error("write_watermark: release %b, the pointer compare gives %b", advance, advance_compared);
      for (int l = 0; l < LANES; l++) begin
        assert (last_row[l] == (rows_left[l] == 10'd1))
          else $error("write_watermark: lane %0d last row flag %b with %0d rows left", l, last_row[l], rows_left[l]);
        assert (full[l] == (write_pointer[l] - read_pointer[l] == (QUEUE_BITS+1)'(QUEUE_DEPTH)))
          else $error("write_watermark: lane %0d full %b with write %0d and read %0d", l, full[l], write_pointer[l], read_pointer[l]);
      end
    end

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(set_done && sets_held == '0))
        else $error("write_watermark: set done with no set taken");
      assert (32'(sets_held) <= SET_DEPTH)
        else $error("write_watermark: set queue overflow");
    end
`endif

endmodule
