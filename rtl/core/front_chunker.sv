module front_chunker
  import front_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                restart,
  input  logic                start,

  input  logic                tails,
  input  logic [11:0]         rows,
  input  logic [6:0]          width,
  input  logic [12:0]         field_offset,
  input  logic [16:0]         buffer_bytes,

  input  logic                word_valid,
  input  logic [127:0]        word_in,
  input  logic [13:0]         word_index_in,
  output logic                word_done,
  output logic                idle,

  input  logic [3:0]          head_valid,
  input  row_record_t [3:0]   head,
  output logic [3:0]          head_pop,

  output scatter_req_t [3:0]  request,
  input  logic [3:0]          request_ready
);

  // two words are buffered, so the parser takes a word on registered state
  // only. the number and end of the word in work are always entry 0, to keep a
  // select off the chunk logic, while the data alternate between two entries,
  // so that finishing a word loads few flip-flops.
  logic [1:0][127:0] buffer_word;
  logic              data_head;
  logic [1:0][12:0]  buffer_index, buffer_next;
  logic [1:0][4:0]   buffer_end;
  logic [1:0]        buffer_count;
  logic [127:0]      word;
  logic [12:0]       word_index, word_next;
  logic [4:0]        word_end;
  logic              finished;
  logic              out_valid;
  logic              plan_valid;

  assign word_done = word_valid && buffer_count != 2'd2;
  assign idle = buffer_count == 2'd0 && !plan_valid && !out_valid;
  assign word = buffer_word[data_head];
  assign word_index = buffer_index[0];
  assign word_next = buffer_next[0];
  assign word_end = buffer_end[0];

  // bytes of the value buffer in the arriving word
  logic [4:0] arriving_end;

  always_comb begin
    logic [16:0] remaining;
    remaining = buffer_bytes - {word_index_in[12:0], 4'b0000};
    arriving_end = remaining > 17'd16 ? 5'd16 : remaining[4:0];
  end

  always_ff @(posedge clk) begin
    if (rst || restart || start) begin
      buffer_count <= '0;
      data_head <= 1'b0;
    end else begin
      if (word_done) buffer_word[data_head ^ (buffer_count != 2'd0)] <= word_in;
      if (finished) data_head <= !data_head;
      if (finished && buffer_count == 2'd2) begin
        buffer_index[0] <= buffer_index[1];
        buffer_next[0] <= buffer_next[1];
        buffer_end[0] <= buffer_end[1];
      end
      if (word_done) begin
        if (buffer_count == 2'd0 || finished) begin
          buffer_index[0] <= word_index_in[12:0];
          buffer_next[0] <= word_index_in[12:0] + 13'd1;
          buffer_end[0] <= arriving_end;
        end else begin
          buffer_index[1] <= word_index_in[12:0];
          buffer_next[1] <= word_index_in[12:0] + 13'd1;
          buffer_end[1] <= arriving_end;
        end
      end
      buffer_count <= buffer_count + 2'(word_done) - 2'(finished);
    end
  end

  // a value buffer holds at most 4,096 words
  logic unused_index;
  assign unused_index = word_index_in[13];

  logic [11:0] row, rows_left;
  logic [3:0]  field_slot;
  logic [3:0]  position;
  logic        fire;

  // chunks leave from a register, and the four are taken together
  scatter_req_t [3:0] held;

  always_comb begin
    request = held;
    for (int s = 0; s < 4; s++) request[s].valid = held[s].valid && out_valid && (&request_ready);
  end

  // rows r to r+3 form the window, row r+i at the head of lane (r+i) mod 4.
  // records stay in lane order, only the small per-row results are rotated.
  logic [3:0]      window_valid;
  logic [3:0][4:0] lane_end, window_end;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [12:0] end_word;
      logic [3:0]  end_byte;
      end_word = head[lane].end_offset[16:4];
      end_byte = head[lane].end_offset[3:0];
      // a window row never ends before the word in work, so equality is enough
      if (end_word == word_index) lane_end[lane] = {1'b0, end_byte};
      else if (end_word == word_next && end_byte == 4'd0) lane_end[lane] = 5'd16;
      else lane_end[lane] = 5'd17;
    end
    for (int i = 0; i < 4; i++) begin
      window_end[i] = lane_end[row[1:0] + 2'(i)];
      window_valid[i] = head_valid[row[1:0] + 2'(i)] && 12'(i) < rows_left;
    end
  end

  // wide fields, one chunk a 4-byte slot. in slots of the field (width / 4),
  // slot s of the word is slot field_slot + s of the row, and the row moves
  // on each time that passes a multiple of the field.
  logic [3:0]  wide_live;
  logic [3:0][1:0] wide_lane;
  logic [3:0][3:0] wide_slot;
  logic [3:0]  wide_pop;
  logic        wide_ready;
  logic [2:0]  wide_used;
  logic [3:0]  wide_field_slot;
  logic [4:0]  field_slots;
  logic [4:0][6:0] field_multiple;

  // the multiples of the field are registered from the width, which is set
  // at the section start, at least two cycles before the first word is cut.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) field_multiple[k] <= 7'(k) * 7'(width >> 2);
  end

  assign field_slots = field_multiple[1][4:0];

  function automatic logic [2:0] crossings(input logic [4:0] place, input logic [4:1][6:0] multiple);
    return 3'(7'(place) >= multiple[1]) + 3'(7'(place) >= multiple[2]) + 3'(7'(place) >= multiple[3]) +
           3'(7'(place) >= multiple[4]);
  endfunction

  always_comb begin
    logic [4:0] place, slot_in_row;
    logic [2:0] step;
    logic [1:0] lane;
    wide_ready = 1'b1;
    wide_pop = '0;
    for (int s = 0; s < 4; s++) begin
      place = 5'(field_slot) + 5'(s);
      step = crossings(place, field_multiple[4:1]);
      slot_in_row = place - field_multiple[step][4:0];
      lane = row[1:0] + step[1:0];
      wide_lane[s] = lane;
      wide_slot[s] = slot_in_row[3:0];
      wide_live[s] = 12'(step) < rows_left;
      if (wide_live[s]) begin
        if (!head_valid[lane]) wide_ready = 1'b0;
        if (slot_in_row + 5'd1 == field_slots) wide_pop[lane] = 1'b1;
      end
    end
    place = 5'(field_slot) + 5'd4;
    wide_used = crossings(place, field_multiple[4:1]);
    wide_field_slot = 4'(place - field_multiple[wide_used][4:0]);
  end

  // tails: every window row is cut at 4-byte slots on its own, then the
  // first four steps of the rows in order are issued

  logic [3:0][4:0] row_start, row_end;
  logic [3:0]      row_reached, row_finishes;
  logic [3:0][2:0] row_chunks;
  logic [4:0][3:0] steps_before;

  always_comb begin
    logic [4:0]  previous_end;
    logic        previous_reached;
    logic [2:0]  steps;
    logic [3:0]  running;
    previous_end = 5'(position);
    previous_reached = 1'b1;
    running = '0;
    steps_before[0] = '0;
    for (int i = 0; i < 4; i++) begin
      logic [4:0]  relative_end;
      relative_end = window_end[i];
      row_start[i] = previous_end;
      // ends are in row order, so the previous row's end is the furthest so far
      row_end[i] = relative_end < word_end ? relative_end : word_end;
      row_finishes[i] = relative_end <= word_end;
      row_reached[i] = previous_reached && window_valid[i] && previous_end < word_end;
      if (row_end[i] > row_start[i])
        row_chunks[i] = 3'(((row_end[i] - 5'd1) >> 2) - (row_start[i] >> 2)) + 3'd1;
      else
        row_chunks[i] = '0;
      steps = row_chunks[i];
      if (row_finishes[i] && row_chunks[i] == 3'd0) steps = 3'd1;
      if (!row_reached[i]) steps = '0;
      running = running + 4'(steps);
      steps_before[i + 1] = running;
      previous_reached = row_reached[i] && row_finishes[i];
      previous_end = relative_end > 5'(position) ? relative_end : 5'(position);
    end
  end

  // next place and pops, from the per-row results only
  logic [3:0]  tail_pop;
  logic [3:0]  tail_position;
  logic [2:0]  tail_used;
  logic        tail_word_done;

  always_comb begin
    logic [4:0] reached_end;
    logic       cut;
    logic [3:0] cut_place;
    tail_word_done = 1'b0;
    tail_used = '0;
    cut = 1'b0;
    cut_place = '0;
    reached_end = 5'(position);
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] i;
      i = 2'(lane) - row[1:0];
      tail_pop[lane] = row_reached[i] && row_finishes[i] && steps_before[3'(i) + 3'd1] <= 4'd4;
    end
    for (int i = 0; i < 4; i++) begin
      if (row_reached[i] && steps_before[i + 1] <= 4'd4) begin
        if (row_finishes[i]) tail_used = 3'(i + 1);
        if (row_end[i] > reached_end) reached_end = row_end[i];
        if (row_end[i] == word_end) tail_word_done = 1'b1;
      end
      // a row cut by the fourth step stops on a slot boundary
      if (row_reached[i] && steps_before[i] < 4'd4 && steps_before[i + 1] > 4'd4) begin
        cut = 1'b1;
        cut_place = {2'(row_start[i][4:2] + 3'(4'd4 - steps_before[i])), 2'b00};
      end
    end
    tail_position = cut ? cut_place : reached_end[3:0];
  end

  // the chunks are built one cycle later from a plan: the word, the per-row
  // cuts and the lane heads as they were, so pops in between do not matter.
  logic              plan_tails, plan_move;
  logic [127:0]      plan_word;
  logic [12:0]       plan_index;
  logic [1:0]        plan_first_lane;
  logic [3:0][4:0]   plan_start, plan_end;
  logic [3:0][2:0]   plan_chunks;
  logic [4:0][3:0]   plan_before;
  logic [3:0][7:0]   plan_partition;
  logic [3:0][16:0]  plan_base;
  logic [3:0]        plan_wide_live;
  logic [3:0][1:0]   plan_wide_lane;
  logic [3:0][3:0]   plan_wide_slot;
  logic              issue;

  assign plan_move = plan_valid && (!out_valid || (&request_ready));
  assign fire = buffer_count != 2'd0 && (!plan_valid || plan_move);
  assign issue = fire && (tails || wide_ready);

  always_comb begin
    head_pop = '0;
    finished = 1'b0;
    if (fire) begin
      if (tails) begin
        head_pop = tail_pop;
        finished = tail_word_done;
      end else if (wide_ready) begin
        head_pop = wide_pop;
        finished = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart || start) plan_valid <= 1'b0;
    else if (issue) plan_valid <= 1'b1;
    else if (plan_move) plan_valid <= 1'b0;
    if (issue) begin
      plan_tails <= tails;
      plan_word <= word;
      plan_index <= word_index;
      plan_first_lane <= row[1:0];
      plan_start <= row_start;
      plan_end <= row_end;
      plan_chunks <= row_chunks;
      plan_before <= steps_before;
      for (int lane = 0; lane < 4; lane++) begin
        plan_partition[lane] <= head[lane].partition;
        plan_base[lane] <= tails ? head[lane].origin : head[lane].relative + 17'(field_offset);
      end
      plan_wide_live <= wide_live;
      plan_wide_lane <= wide_lane;
      plan_wide_slot <= wide_slot;
    end
  end

  // one adder and one shifter a step, after the row or slot is selected
  scatter_req_t [3:0] built;

  always_comb begin
    logic [4:0] chunk_start, chunk_stop;
    logic [2:0] slot;
    logic [31:0] slot_word;
    logic [3:0] step;
    logic [1:0] chosen, lane;
    logic       live;
    logic [16:0] addend;
    for (int s = 0; s < 4; s++) begin
      chosen = '0;
      live = 1'b0;
      step = '0;
      for (int i = 0; i < 4; i++) begin
        if (4'(s) >= plan_before[i] && 4'(s) < plan_before[i + 1] && 4'(s) - plan_before[i] < 4'(plan_chunks[i])) begin
          chosen = 2'(i);
          live = 1'b1;
          step = 4'(s) - plan_before[i];
        end
      end
      lane = plan_first_lane + chosen;
      slot = plan_start[chosen][4:2] + 3'(step);
      chunk_start = step == 4'd0 ? plan_start[chosen] : {slot, 2'b00};
      chunk_stop = {slot, 2'b00} + 5'd4;
      if (plan_end[chosen] < chunk_stop) chunk_stop = plan_end[chosen];
      addend = {plan_index, chunk_start[3:0]};
      if (!plan_tails) begin
        live = plan_wide_live[s];
        lane = plan_wide_lane[s];
        chunk_start = {3'(s), 2'b00};
        chunk_stop = chunk_start + 5'd4;
        addend = {11'd0, plan_wide_slot[s], 2'b00};
      end
      built[s].valid = live;
      built[s].partition = plan_partition[lane];
      built[s].offset = plan_base[lane] + addend;
      // a chunk never crosses a slot, so only its slot is shifted
      slot_word = plan_word[32*chunk_start[3:2] +: 32];
      built[s].data = slot_word >> (8 * chunk_start[1:0]);
      built[s].length = 3'(chunk_stop - chunk_start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart || start) begin
      out_valid <= 1'b0;
    end else if (plan_move) begin
      out_valid <= 1'b1;
      held <= built;
    end else if (&request_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart || start) begin
      row <= '0;
      rows_left <= rows;
      field_slot <= '0;
      position <= '0;
    end else if (fire) begin
      if (tails) begin
        row <= row + 12'(tail_used);
        rows_left <= rows_left - 12'(tail_used);
        position <= tail_word_done ? 4'd0 : tail_position;
      end else if (wide_ready) begin
        row <= row + 12'(wide_used);
        rows_left <= rows_left - 12'(wide_used);
        field_slot <= wide_field_slot;
      end
    end
  end

endmodule
