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
  output logic                word_room,
  output logic                idle,

  input  logic [3:0]          head_valid,
  input  row_record_t [3:0]   head,
  input  logic [3:0][16:0]    head_coming_end,
  output logic [3:0]          head_pop,

  output scatter_req_t [3:0]  request,
  input  logic [3:0]          request_ready
);

  // tail words pass three stages: the row stage pops the rows that end in
  // the word, up to four a cycle, and registers them as a group; the cut
  // stage counts the steps of each group into a queue; the issue stage sends
  // a group's steps, four a cycle. no stage waits on a later one except
  // through the registered group count.

  // the section kind is registered, since no word reaches the chunker in the
  // cycle of its start
  logic tail_section;

  always_ff @(posedge clk) tail_section <= tails;

  // word store
  // entries are written once and read at a registered slot, so they map to
  // distributed RAM
  logic [127:0]      buffer_word [8];
  logic [12:0]       buffer_index [8];
  logic [2:0]        write_slot, read_slot;
  logic [3:0]        buffer_count, rows_pending;
  logic              finished, row_word_done;
  logic              out_valid;
  logic              plan_valid;
  logic              plan_free;
  logic [127:0]      word;
  logic [12:0]       word_index;

  // a word arrives a cycle after the parser took it on the room, so the room
  // leaves a place for one word in flight
  logic word_done, room, has_word;

  assign word_room = room;
  assign word_done = word_valid;
  assign word = buffer_word[read_slot];
  assign word_index = buffer_index[read_slot];

  always_ff @(posedge clk) begin
    if (word_done) begin
      buffer_word[write_slot] <= word_in;
      buffer_index[write_slot] <= word_index_in[12:0];
    end
  end

  // the row stage's close comes last, so the counts are found for both of
  // its choices from registers and it selects one
  (* keep *) logic [3:0] pending_closed, pending_open;
  (* keep *) logic       waiting_closed, waiting_open;
  logic                  tail_arrival;

  always_comb begin
    tail_arrival = word_done && tail_section;
    pending_closed = tail_arrival ? rows_pending : rows_pending - 4'd1;
    pending_open = tail_arrival ? rows_pending + 4'd1 : rows_pending;
    waiting_closed = tail_arrival ? rows_pending != 4'd0 : rows_pending > 4'd1;
    waiting_open = tail_arrival || rows_pending != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || restart || start) begin
      buffer_count <= '0;
      room <= 1'b1;
      has_word <= 1'b0;
      rows_pending <= '0;
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      if (word_done) write_slot <= write_slot + 3'd1;
      if (finished) read_slot <= read_slot + 3'd1;
      // the count, the room and whether a word is held are found for every
      // choice of a word taken and a word finished, which select one
      case ({word_done, finished})
        2'b10: begin
          buffer_count <= buffer_count + 4'd1;
          room <= buffer_count < 4'd6;
          has_word <= 1'b1;
        end
        2'b01: begin
          buffer_count <= buffer_count - 4'd1;
          room <= 1'b1;
          has_word <= buffer_count != 4'd1;
        end
        default: begin
          room <= buffer_count < 4'd7;
          has_word <= buffer_count != 4'd0;
        end
      endcase
      rows_pending <= row_word_done ? pending_closed : pending_open;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !restart && !start)
      assert (!(word_valid && !finished && buffer_count == 4'd8))
        else $error("front_chunker: a word arrived with all eight places held");
`endif

  // lane heads
  // Every lane's head record is copied into a queue of two beside the
  // chunker, so the pops of the row stage stay local. A lane is asked for its
  // head only while a word waits, so it reads no more rows than without the
  // copies. While a lane has no copy held, its head is used in the cycle it
  // arrives, from flags registered beside the chunker, so the copy adds no
  // cycle.
  typedef struct packed {
    logic [7:0]  partition;
    logic [16:0] relative;
    logic [16:0] origin;
  } held_t;

  logic [3:0][1:0]  held_count;
  logic [3:0]       held_read, held_write;
  logic [3:0]       held_push, held_pop;
  held_t [3:0]      held_row, first_row;
  // per lane: a copy held, and the first row ends before or by the end of
  // the word in work; then the same for the first row, held or not
  logic [3:0]       row_held, ends_before, ends_by;
  logic [3:0]       row_there, first_before, first_by;

  for (genvar lane = 0; lane < 4; lane++) begin : copies
    (* ram_style = "distributed" *) held_t store [2];

    always_ff @(posedge clk)
      if (held_push[lane]) store[held_write[lane]] <= '{head[lane].partition, head[lane].relative, head[lane].origin};

    assign held_row[lane] = store[held_read[lane]];
    // the first row of the lane: the held copy, or the lane head itself
    assign first_row[lane] = held_count[lane] != 2'd0 ? held_row[lane] :
                             '{head[lane].partition, head[lane].relative, head[lane].origin};
  end

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      head_pop[lane] = held_count[lane] != 2'd2 && has_word;
      held_push[lane] = head_pop[lane] && head_valid[lane];
    end

  always_ff @(posedge clk) begin
    if (rst || restart || start) begin
      held_count <= '0;
      held_read <= '0;
      held_write <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        held_count[lane] <= held_count[lane] + 2'(held_push[lane]) - 2'(held_pop[lane]);
        if (held_push[lane]) held_write[lane] <= !held_write[lane];
        if (held_pop[lane]) held_read[lane] <= !held_read[lane];
      end
    end
  end

  // row ends against the words in work
  // a row end is kept as whether its word is the word in work w, w+1 or w+2,
  // with its byte, so the row stage never compares word numbers. the
  // relations shift when a word closes. a lane head is related a cycle ahead
  // from the end of the record it takes next, so a copy takes its relation
  // without a compare.
  logic [4:0][12:0]     ahead;
  logic [12:0]          last_word;
  logic [4:0]           last_end, row_word_end;
  // the 4-byte slot after a row end, (end + 3) / 4, kept beside every end so
  // the cut stage counts slots by one small subtract
  logic [2:0]           last_end_slot, row_word_end_slot;
  logic [3:0][2:0]      lane_low_slot;
  logic [3:0][1:0][2:0] entry_low_slot;
  logic                 last_full;
  logic [2:0]           last_in;
  logic [3:0][3:0]      lane_in;
  logic [3:0]           lane_zero, lane_under, lane_fits;
  logic [3:0][3:0]      lane_low;
  logic [3:0][1:0][12:0] entry_word;
  logic [3:0][1:0][2:0] entry_in;
  logic [3:0][1:0][3:0] entry_low;
  logic [3:0][1:0]      entry_zero, entry_under, entry_fits;

  assign row_word_end = last_in[0] ? last_end : 5'd16;
  assign row_word_end_slot = last_in[0] ? last_end_slot : 3'd4;

  function automatic logic [2:0] slot_after(input logic [4:0] place);
    return 3'((6'(place) + 6'd3) >> 2);
  endfunction

  always_ff @(posedge clk) begin
    if (rst || restart || start) begin
      for (int k = 0; k < 5; k++) ahead[k] <= 13'(k);
    end else if (row_word_done) begin
      for (int k = 0; k < 4; k++) ahead[k] <= ahead[k + 1];
      ahead[4] <= ahead[4] + 13'd1;
    end
  end

  // the last word of the value buffer and its bytes
  always_ff @(posedge clk) begin
    if (start) begin
      logic [16:0] final_byte;
      final_byte = buffer_bytes - 17'd1;
      last_word <= final_byte[16:4];
      last_end <= 5'(final_byte[3:0]) + 5'd1;
      last_end_slot <= slot_after(5'(final_byte[3:0]) + 5'd1);
      last_full <= final_byte[3:0] == 4'hF;
      for (int k = 0; k < 3; k++) last_in[k] <= final_byte[16:4] == 13'(k);
    end else if (row_word_done) begin
      last_in <= {ahead[3] == last_word, last_in[2:1]};
    end
  end

  // flags of a row end against the word in work (now) and the next one
  typedef struct packed {
    logic before_now, by_now, before_next, by_next;
  } entry_flags_t;

  function automatic entry_flags_t flags_at(input logic [2:0] in_word, input logic zero, input logic under,
                                            input logic fits, input logic [1:0] last);
    entry_flags_t flags;
    flags.before_now = in_word[0] && (!last[0] || under);
    flags.by_now = (in_word[0] && (!last[0] || fits)) || (in_word[1] && zero && (!last[0] || last_full));
    flags.before_next = in_word[1] && (!last[1] || under);
    flags.by_next = (in_word[1] && (!last[1] || fits)) || (in_word[2] && zero && (!last[1] || last_full));
    return flags;
  endfunction

  function automatic entry_flags_t flags_of(input logic [2:0] in_word, input logic zero, input logic under,
                                            input logic fits);
    return flags_at(in_word, zero, under, fits, last_in[1:0]);
  endfunction

  // flags of the lane head against the words in work w, w+1 and w+2. they
  // are found without the closed word of the cycle, which selects w or w+1
  // as the word in work last, just before the register, so the row stage
  // reads them with no select of its own.
  entry_flags_t [3:0] head_flags, head_flags_stay;
  logic [3:0]         head_before_after, head_by_after;

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0]  coming_low;
      logic [3:0]  coming_in;
      logic        take, zero, under, fits;
      logic [3:0]  in_word;
      coming_low = head_coming_end[lane][3:0];
      for (int k = 0; k < 4; k++) coming_in[k] = head_coming_end[lane][16:4] == ahead[k];
      take = !head_valid[lane] || head_pop[lane];
      in_word = take ? coming_in : lane_in[lane];
      zero = take ? coming_low == 4'd0 : lane_zero[lane];
      under = take ? 5'(coming_low) < last_end : lane_under[lane];
      fits = take ? 5'(coming_low) <= last_end : lane_fits[lane];
      head_flags_stay[lane] = flags_at(in_word[2:0], zero, under, fits, last_in[1:0]);
      head_before_after[lane] = in_word[2] && (!last_in[2] || under);
      head_by_after[lane] = (in_word[2] && (!last_in[2] || fits)) || (in_word[3] && zero && (!last_in[2] || last_full));
    end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0]  coming_low;
      logic [4:0]  coming_in;
      coming_low = head_coming_end[lane][3:0];
      // five equality compares side by side, no carry chain
      for (int k = 0; k < 5; k++) coming_in[k] = head_coming_end[lane][16:4] == ahead[k];

      if (row_word_done)
        head_flags[lane] <= '{head_flags_stay[lane].before_next, head_flags_stay[lane].by_next,
                              head_before_after[lane], head_by_after[lane]};
      else
        head_flags[lane] <= head_flags_stay[lane];

      // the lane replaces its head whenever it is empty or asked
      if (!head_valid[lane] || head_pop[lane]) begin
        lane_in[lane] <= row_word_done ? coming_in[4:1] : coming_in[3:0];
        lane_zero[lane] <= coming_low == 4'd0;
        lane_low[lane] <= coming_low;
        lane_low_slot[lane] <= slot_after(5'(coming_low));
        lane_under[lane] <= 5'(coming_low) < last_end;
        lane_fits[lane] <= 5'(coming_low) <= last_end;
      end else if (row_word_done) begin
        lane_in[lane] <= {head[lane].end_offset[16:4] == ahead[4], lane_in[lane][3:1]};
      end

      for (int e = 0; e < 2; e++) begin
        if (held_push[lane] && held_write[lane] == 1'(e)) begin
          entry_word[lane][e] <= head[lane].end_offset[16:4];
          entry_low[lane][e] <= head[lane].end_offset[3:0];
          entry_low_slot[lane][e] <= slot_after(5'(head[lane].end_offset[3:0]));
          entry_in[lane][e] <= row_word_done ? lane_in[lane][3:1] : lane_in[lane][2:0];
          entry_zero[lane][e] <= lane_zero[lane];
          entry_under[lane][e] <= lane_under[lane];
          entry_fits[lane][e] <= lane_fits[lane];
        end else if (row_word_done) begin
          entry_in[lane][e] <= {entry_word[lane][e] == ahead[3], entry_in[lane][e][2:1]};
        end
      end
    end
  end

  // a value buffer holds at most 4,096 words
  logic unused_index;
  assign unused_index = word_index_in[13];

  logic [11:0] row, rows_left;
  logic [2:0]  rows_near;

  // count > 4 written out in bits: as a compare, synthesis shares it with
  // the parser's compares of the row count and places it there
  function automatic logic [2:0] near(input logic [11:0] count);
    return count[11:3] != 9'd0 || (count[2] && count[1:0] != 2'd0) ? 3'd4 : count[2:0];
  endfunction

  // wide fields, one chunk a 4-byte slot. in slots of the field (width / 4),
  // slot s of the word is slot f + s of the row, where f is the field slot at
  // which the word starts, and the row moves on each time that passes a
  // multiple of the field.
  logic [3:0]  wide_live;
  logic [3:0][1:0] wide_lane;
  logic [3:0][3:0] wide_slot;
  logic        wide_ready;
  logic        wide_issue;
  logic [2:0]  wide_used;
  logic [4:0][4:0] field_multiple;

  // the multiples of the field are registered from the width, which is set
  // at the section start, at least two cycles before the first word is cut.
  // a place is at most 19, so they are held saturated at 31 in five bits.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      logic [6:0] multiple;
      multiple = 7'(k) * 7'(width >> 2);
      field_multiple[k] <= multiple > 7'd31 ? 5'd31 : multiple[4:0];
    end
  end

  // the cut of a word for field slot f: the row step and the slot in the row
  // of each of its slots, and the field slot of the next word
  typedef struct packed {
    logic [3:0][2:0] step;
    logic [3:0][3:0] slot;
    logic [3:0]      last;
    logic [2:0]      used;
    logic [3:0]      next;
  } wide_cut_t;

  // every compare and difference with the multiples is made at once and the
  // highest multiple passed selects among them, to keep the loop from the
  // next field slot to the cut shallow. a slot is the last of its row when
  // the place after it is a multiple.
  function automatic wide_cut_t cut_at(input logic [3:0] first, input logic [4:0][4:0] multiple);
    wide_cut_t   cut;
    logic [4:0]  place;
    logic [3:0]  slot_in_row;
    logic [4:1]  passed;
    logic [2:0]  step;
    logic        ends;
    cut = '0;
    for (int s = 0; s <= 4; s++) begin
      place = 5'(first) + 5'(s);
      ends = 1'b0;
      for (int k = 1; k <= 4; k++) begin
        passed[k] = place >= multiple[k];
        if (place + 5'd1 == multiple[k]) ends = 1'b1;
      end
      step = 3'd0;
      slot_in_row = place[3:0];
      for (int k = 1; k <= 4; k++)
        if (passed[k]) begin
          step = 3'(k);
          slot_in_row = 4'(place - multiple[k]);
        end
      if (s < 4) begin
        cut.step[s] = step;
        cut.slot[s] = slot_in_row;
        cut.last[s] = ends;
      end else begin
        cut.used = step;
        cut.next = slot_in_row;
      end
    end
    return cut;
  endfunction

  // the cut of the word in work is registered, and the next one is taken
  // from its own next field slot. a section starts at field slot 0, and its
  // cut follows the width two cycles late, so the first word waits for it.
  // the width holds for the section, so the cut then holds until an issue.
  wide_cut_t  wide_cut, cut_first, cut_after;
  logic [1:0] wide_settled;

  always_ff @(posedge clk) begin
    cut_first <= cut_at(4'd0, field_multiple);
    if (wide_issue) wide_cut <= cut_after;
    else if (!wide_settled[1]) wide_cut <= cut_first;
    if (rst || restart || start) wide_settled <= '0;
    else wide_settled <= {wide_settled[0], 1'b1};
  end

  // lanes that the live slots of a cut read, and the lanes whose row it ends
  typedef struct packed {
    logic [3:0] need;
    logic [3:0] ends;
  } wide_lanes_t;

  function automatic wide_lanes_t lanes_of(input logic [1:0] first_lane, input logic [3:0][2:0] step,
                                           input logic [3:0] last, input logic [2:0] near_rows);
    wide_lanes_t lanes;
    logic [1:0]  lane;
    lanes = '0;
    for (int s = 0; s < 4; s++) begin
      lane = first_lane + step[s][1:0];
      if (step[s] < near_rows) begin
        lanes.need[lane] = 1'b1;
        if (last[s]) lanes.ends[lane] = 1'b1;
      end
    end
    return lanes;
  endfunction

  // the next cut, the rows near the window after an issue and the lanes of
  // the cut are registers, so the issue waits only on the lanes' rows. they
  // skip a reset and the tail rows, because after every start they are found
  // again while the cut settles, and they are read only in a settled wide
  // section. the first cut is a register, so the second settling cycle
  // finds them from it, and the width must be set by the start.
  wide_lanes_t wide_lanes;
  logic [2:0]  rows_near_after;

  // an issue needs the cut settled, so the settled flag selects the inputs
  // and the issue only enables
  always_ff @(posedge clk) begin
    logic [3:0]      rows_used;
    logic [3:0][2:0] step;
    logic [3:0]      last;
    if (wide_settled[1]) begin
      rows_used = 4'(wide_used) + 4'(cut_after.used);
      {step, last} = {cut_after.step, cut_after.last};
    end else begin
      rows_used = 4'(cut_first.used);
      {step, last} = {cut_first.step, cut_first.last};
    end

    if (wide_issue || !wide_settled[1]) begin
      cut_after <= cut_at(wide_settled[1] ? cut_after.next : cut_first.next, field_multiple);
      rows_near_after <= near(rows_left - 12'(rows_used));
      wide_lanes <= lanes_of(wide_settled[1] ? row[1:0] + wide_used[1:0] : 2'd0, step, last,
                             wide_settled[1] ? rows_near_after : rows_near);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && wide_settled == 2'b01)
      assert (cut_first == cut_at(4'd0, field_multiple))
        else $error("front_chunker: registered first cut differs from the cut of field slot 0");

  always_ff @(posedge clk)
    if (!rst && !tail_section && wide_settled[1]) begin
      assert (wide_lanes == lanes_of(row[1:0], wide_cut.step, wide_cut.last, rows_near))
        else $error("front_chunker: registered wide lanes differ from the cut");
      assert (cut_after == cut_at(wide_cut.next, field_multiple))
        else $error("front_chunker: registered next cut differs from the cut of the next field slot");
      assert (rows_near_after == near(rows_left - 12'(wide_used)))
        else $error("front_chunker: registered rows near after an issue differ from the rows left");
    end
`endif

  always_comb begin
    wide_ready = wide_settled[1];
    for (int lane = 0; lane < 4; lane++)
      if (wide_lanes.need[lane] && !row_there[lane]) wide_ready = 1'b0;
    for (int s = 0; s < 4; s++) begin
      wide_lane[s] = row[1:0] + wide_cut.step[s][1:0];
      wide_slot[s] = wide_cut.slot[s];
      wide_live[s] = wide_cut.step[s] < rows_near;
    end
    wide_used = wide_cut.used;
  end

  // row stage: rows r to r+3 form the window, row r+i at the head of lane
  // (r+i) mod 4. words of a section arrive in order from 0, so the word
  // number is a counter. the row stage works in lane order on three flags a
  // lane, registered a cycle ahead for every choice of pop and closed word
  // while the lane has a copy held, and otherwise taken from the lane head's
  // relations, which are registers beside the chunker.
  logic [2:0]      groups;
  logic            words_waiting, groups_free;
  logic            row_emit;
  logic [3:0]      passed, reached, closes, tail_pop;
  logic [2:0]      tail_used;
  logic [3:0][4:0] lane_end;
  logic [3:0][2:0] lane_end_slot;

`ifndef SYNTHESIS
  // the flags registered without the close and shifted where they are read
  entry_flags_t [3:0] plain_flags;
  logic [3:0]         plain_before_after, plain_by_after;
  logic               plain_shift;

  always_ff @(posedge clk) begin
    plain_flags <= head_flags_stay;
    plain_before_after <= head_before_after;
    plain_by_after <= head_by_after;
    plain_shift <= row_word_done;
  end

  always_ff @(posedge clk)
    if (!rst && !restart && !start)
      for (int lane = 0; lane < 4; lane++)
        assert (head_flags[lane] == (plain_shift ? {plain_flags[lane].before_next, plain_flags[lane].by_next,
                                                   plain_before_after[lane], plain_by_after[lane]} :
                                                  plain_flags[lane]))
          else $error("front_chunker: lane %0d head flags differ from the shifted flags", lane);
`endif

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      row_there[lane] = row_held[lane] || head_valid[lane];
      first_before[lane] = row_held[lane] ? ends_before[lane] : head_valid[lane] && head_flags[lane].before_now;
      first_by[lane] = row_held[lane] ? ends_by[lane] : head_valid[lane] && head_flags[lane].by_now;
    end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      passed[lane] = 1'b1;
      for (int other = 0; other < 4; other++)
        if (2'(other - row[1:0]) < 2'(lane - row[1:0]) && !first_before[other]) passed[lane] = 1'b0;
      reached[lane] = row_there[lane] && passed[lane];
      // a row that reaches the end of the word closes it, and the rows after
      // it start in the next word
      closes[lane] = reached[lane] && !first_before[lane];
    end
    row_emit = tail_section && words_waiting && groups_free && row_there[row[1:0]];
    row_word_done = row_emit && |closes;
    tail_pop = row_emit ? first_by & passed : 4'd0;
    tail_used = 3'(tail_pop[0]) + 3'(tail_pop[1]) + 3'(tail_pop[2]) + 3'(tail_pop[3]);
  end


  // the head after this cycle is the first held entry, or the second after
  // a pop, or the lane head when it is copied behind them. no word closes in
  // a wide section, so the wide issue selects between two values found
  // without the row stage, and the section kind selects last.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic         first, second;
      entry_flags_t lane_flags, stay_flags, after_flags;
      logic         stay_held, after_held;
      logic [2:0]   stay_now, stay_next, after_now, after_next, tail_next, wide_next;
      first = held_read[lane];
      second = !first;
      lane_flags = head_flags[lane];
      stay_flags = held_count[lane] != 2'd0 ?
                   flags_of(entry_in[lane][first], entry_zero[lane][first], entry_under[lane][first],
                            entry_fits[lane][first]) : lane_flags;
      after_flags = held_count[lane] == 2'd2 ?
                    flags_of(entry_in[lane][second], entry_zero[lane][second], entry_under[lane][second],
                             entry_fits[lane][second]) : lane_flags;
      stay_held = held_count[lane] != 2'd0 || held_push[lane];
      after_held = held_count[lane] == 2'd2 || (held_count[lane] == 2'd1 && held_push[lane]);

      // row_held, ends_before, ends_by
      stay_now = {stay_held, stay_held && stay_flags.before_now, stay_held && stay_flags.by_now};
      stay_next = {stay_held, stay_held && stay_flags.before_next, stay_held && stay_flags.by_next};
      after_now = {after_held, after_held && after_flags.before_now, after_held && after_flags.by_now};
      after_next = {after_held, after_held && after_flags.before_next, after_held && after_flags.by_next};
      if (tail_pop[lane]) tail_next = row_word_done ? after_next : after_now;
      else tail_next = row_word_done ? stay_next : stay_now;
      wide_next = wide_issue && wide_lanes.ends[lane] ? after_now : stay_now;

      if (rst || restart || start) begin
        row_held[lane] <= 1'b0;
        ends_before[lane] <= 1'b0;
        ends_by[lane] <= 1'b0;
      end else begin
        {row_held[lane], ends_before[lane], ends_by[lane]} <= tail_section ? tail_next : wide_next;
      end

`ifndef SYNTHESIS
      begin
        entry_flags_t flags;
        logic         held_next;
        flags = held_pop[lane] ? after_flags : stay_flags;
        held_next = held_pop[lane] ? after_held : stay_held;
        if (!rst && !restart && !start)
          assert ((tail_section ? tail_next : wide_next) ==
                  {held_next, held_next && (row_word_done ? flags.before_next : flags.before_now),
                   held_next && (row_word_done ? flags.by_next : flags.by_now)})
            else $error("front_chunker: lane %0d row flags differ from the flags of its pop", lane);
      end
`endif
    end
  end

  // place of the first row end in the word in work: its byte, 16 for the
  // first byte of the next word, and 17 for anything later
  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      logic stay;
      stay = held_read[lane];
      if (!row_held[lane]) begin
        if (lane_in[lane][0]) {lane_end[lane], lane_end_slot[lane]} = {1'b0, lane_low[lane], lane_low_slot[lane]};
        else if (lane_in[lane][1] && lane_zero[lane]) {lane_end[lane], lane_end_slot[lane]} = {5'd16, 3'd4};
        else {lane_end[lane], lane_end_slot[lane]} = {5'd17, 3'd5};
      end else if (entry_in[lane][stay][0]) begin
        {lane_end[lane], lane_end_slot[lane]} = {1'b0, entry_low[lane][stay], entry_low_slot[lane][stay]};
      end else if (entry_in[lane][stay][1] && entry_zero[lane][stay]) begin
        {lane_end[lane], lane_end_slot[lane]} = {5'd16, 3'd4};
      end else begin
        {lane_end[lane], lane_end_slot[lane]} = {5'd17, 3'd5};
      end
    end

  always_ff @(posedge clk) begin
    if (rst || restart || start) begin
      words_waiting <= 1'b0;
    end else begin
      words_waiting <= row_word_done ? waiting_closed : waiting_open;
    end
  end

  // group register, loaded every cycle and valid after a row emit
  logic              group_valid;
  logic [12:0]       group_word;
  logic              group_last;
  logic [4:0]        group_position, group_word_end;
  logic [1:0]        group_first_lane;
  logic [3:0]        group_reached, group_finishes;
  logic [3:0][4:0]   group_end;
  logic [3:0][2:0]   group_end_slot;
  logic [2:0]        group_word_end_slot;
  logic [3:0][7:0]   group_partition;
  logic [3:0][16:0]  group_origin;

  always_ff @(posedge clk) begin
    if (rst || restart || start) group_valid <= 1'b0;
    else group_valid <= row_emit;
    group_word <= ahead[0];
    group_last <= row_word_done;
    group_word_end <= row_word_end;
    group_word_end_slot <= row_word_end_slot;
    group_first_lane <= row[1:0];
    for (int i = 0; i < 4; i++) begin
      group_reached[i] <= reached[row[1:0] + 2'(i)];
      group_finishes[i] <= first_by[row[1:0] + 2'(i)];
      group_end[i] <= lane_end[row[1:0] + 2'(i)];
      group_end_slot[i] <= lane_end_slot[row[1:0] + 2'(i)];
    end
    for (int lane = 0; lane < 4; lane++) begin
      group_partition[lane] <= first_row[lane].partition;
      group_origin[lane] <= first_row[lane].origin;
    end
  end

  // a group starts where the last row taken before it ends, or at 0 in a new
  // word
  always_ff @(posedge clk) begin
    if (rst || restart || start) group_position <= '0;
    else if (group_valid) begin
      if (group_last) group_position <= '0;
      else
        for (int i = 0; i < 4; i++)
          if (group_reached[i] && group_finishes[i]) group_position <= group_end[i];
    end
  end

  // cut stage: every row of a group is cut at 4-byte slots on its own, and
  // the steps of the rows are registered, then counted in row order in the
  // next cycle. a group needs at most seven steps.
  logic            cut_valid;
  logic            cut_last;
  logic [12:0]     cut_word;
  logic [1:0]      cut_first_lane;
  logic [3:0][4:0] cut_start, cut_end;
  logic [3:0]      cut_empty;
  logic [3:0][2:0] cut_steps, cut_last_step;
  logic [3:0][7:0]  cut_partition;
  logic [3:0][16:0] cut_origin;
  logic [4:0][3:0] steps_before;

  // a row from first to last touches the slots from first / 4 up to the slot
  // after last, (last + 3) / 4, which is kept beside every end
  function automatic logic [2:0] chunks_of(input logic [4:0] row_first, input logic [4:0] row_last,
                                           input logic [2:0] last_slot);
    return row_last > row_first ? last_slot - row_first[4:2] : 3'd0;
  endfunction

  // a row starts at the group's place or where the row before it ends, and
  // it stops at its end or at the end of the word. the slots are counted for
  // all four choices side by side, and the two compares select one.
  always_ff @(posedge clk) begin
    logic [4:0] previous_end;
    logic [4:0] row_first, row_last;
    logic [2:0] chunks;
    logic       after_previous, word_stops;
    if (rst || restart || start) cut_valid <= 1'b0;
    else cut_valid <= group_valid;
    cut_last <= group_last;
    cut_word <= group_word;
    cut_first_lane <= group_first_lane;
    cut_partition <= group_partition;
    cut_origin <= group_origin;
    for (int i = 0; i < 4; i++) begin
      previous_end = i == 0 ? group_position : group_end[(i + 3) % 4];
      after_previous = i != 0 && group_end[(i + 3) % 4] > group_position;
      word_stops = !(group_end[i] < group_word_end);
      row_first = after_previous ? previous_end : group_position;
      row_last = word_stops ? group_word_end : group_end[i];
      if (after_previous)
        chunks = word_stops ? chunks_of(previous_end, group_word_end, group_word_end_slot) :
                              chunks_of(previous_end, group_end[i], group_end_slot[i]);
      else
        chunks = word_stops ? chunks_of(group_position, group_word_end, group_word_end_slot) :
                              chunks_of(group_position, group_end[i], group_end_slot[i]);
      cut_start[i] <= row_first;
      cut_end[i] <= row_last;
      cut_empty[i] <= chunks == 3'd0;
      cut_last_step[i] <= chunks - 3'd1;
      if (!group_reached[i]) cut_steps[i] <= '0;
      else if (group_finishes[i] && chunks == 3'd0) cut_steps[i] <= 3'd1;
      else cut_steps[i] <= chunks;
    end
  end

  always_comb begin
    logic [3:0] running;
    running = '0;
    steps_before[0] = '0;
    for (int i = 0; i < 4; i++) begin
      running = running + 4'(cut_steps[i]);
      steps_before[i + 1] = running;
    end
  end

  // group queue of eight, filled from the cut stage; the row stage emits
  // only while fewer than six groups are held, so there is always room
  typedef struct packed {
    logic             last;
    logic             second;
    logic [12:0]      word;
    logic [1:0]       first_lane;
    logic [3:0][4:0]  start;
    logic [3:0][4:0]  stop;
    logic [3:0]       empty;
    logic [3:0][2:0]  last_step;
    logic [4:0][3:0]  steps;
    logic [3:0][7:0]  partition;
    logic [3:0][16:0] origin;
  } group_t;

  group_t       queue [8];
  group_t       queue_entry, queue_head;
  logic [2:0]   queue_write, queue_read;
  logic [3:0]   queue_count;
  logic         issue_half;
  logic         tail_issue, tail_last;

  assign queue_head = queue[queue_read];

  always_comb begin
    queue_entry.last = cut_last;
    queue_entry.second = steps_before[4] > 4'd4;
    queue_entry.word = cut_word;
    queue_entry.first_lane = cut_first_lane;
    queue_entry.start = cut_start;
    queue_entry.stop = cut_end;
    queue_entry.empty = cut_empty;
    queue_entry.last_step = cut_last_step;
    queue_entry.steps = steps_before;
    queue_entry.partition = cut_partition;
    queue_entry.origin = cut_origin;
  end

  assign tail_issue = tail_section && queue_count != 4'd0 && plan_free;
  assign tail_last = issue_half || !queue_head.second;

  always_ff @(posedge clk) begin
    if (cut_valid) queue[queue_write] <= queue_entry;
  end

  logic [2:0] groups_taken;

  assign groups_taken = groups - 3'(tail_issue && tail_last);

  always_ff @(posedge clk) begin
    logic taken;
    taken = tail_issue && tail_last;
    if (rst || restart || start) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      groups <= '0;
      groups_free <= 1'b1;
      issue_half <= 1'b0;
    end else begin
      if (cut_valid) queue_write <= queue_write + 3'd1;
      if (taken) queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + 4'(cut_valid) - 4'(taken);
      groups <= row_emit ? groups_taken + 3'd1 : groups_taken;
      groups_free <= row_emit ? groups_taken < 3'd5 : groups_taken < 3'd6;
      if (tail_issue) issue_half <= !tail_last;
    end
  end

  // issue stage: the chunks are built one cycle later from a plan
  logic              plan_tails, plan_move;
  logic [127:0]      plan_word;
  logic [12:0]       plan_index;
  // per step: the first and last byte of its row in the word, its lane and
  // its step in the row, selected as the plan is loaded
  logic [3:0][4:0]   plan_first, plan_stop;
  logic [3:0]        plan_live;
  logic [3:0][1:0]   plan_lane;
  logic [3:0][2:0]   plan_step, plan_last_step;
  logic [3:0][7:0]   plan_partition;
  logic [3:0][16:0]  plan_base;
  logic [3:0][3:0]   plan_wide_slot;
  logic              issue;

  // the output holds two sets of chunks, so the plan moves on a registered
  // count and the scatter lanes' ready reaches only the output
  logic [1:0] out_count;
  logic       out_write, out_read, out_leave;

  assign out_valid = out_count != 2'd0;
  assign out_leave = out_valid && (&request_ready);
  assign plan_move = plan_valid && out_count != 2'd2;
  assign plan_free = !plan_valid || plan_move;
  assign wide_issue = !tail_section && has_word && plan_free && wide_ready;
  assign issue = tail_issue || wide_issue;
  // idle is registered, because it reaches every section register enable of
  // the parser. with every stage but the output empty and no word coming in,
  // the chunker is idle in the next cycle once the output leaves.
  always_ff @(posedge clk) begin
    if (rst || restart || start) idle <= 1'b1;
    else idle <= buffer_count == 4'd0 && groups == 3'd0 && !group_valid && !cut_valid && !plan_valid &&
                 (out_count == 2'd0 || (out_count == 2'd1 && (&request_ready))) && !word_done;
  end

  always_comb begin
    held_pop = '0;
    finished = 1'b0;
    if (tail_section) begin
      held_pop = tail_pop;
      finished = tail_issue && tail_last && queue_head.last;
    end else if (wide_issue) begin
      held_pop = wide_lanes.ends;
      finished = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart || start) plan_valid <= 1'b0;
    else if (issue) plan_valid <= 1'b1;
    else if (plan_move) plan_valid <= 1'b0;
    // the plan is loaded whenever it is free, not only on an issue, to keep
    // the row stage off some 300 enables. a load without an issue leaves the
    // plan invalid, so nothing reads it.
    if (plan_free) begin
      plan_tails <= tail_section;
      plan_word <= word;
      if (tail_section) begin
        plan_index <= queue_head.word;
        // step s of this cycle is step s or s + 4 of the group
        for (int s = 0; s < 4; s++) begin
          logic [3:0] place;
          place = {1'b0, issue_half, 2'(s)};
          plan_live[s] <= 1'b0;
          plan_lane[s] <= queue_head.first_lane;
          plan_first[s] <= '0;
          plan_stop[s] <= '0;
          plan_step[s] <= '0;
          plan_last_step[s] <= '0;
          for (int i = 0; i < 4; i++) begin
            // an empty row's step carries no chunk
            if (place >= queue_head.steps[i] && place < queue_head.steps[i + 1] && !queue_head.empty[i]) begin
              plan_live[s] <= 1'b1;
              plan_lane[s] <= queue_head.first_lane + 2'(i);
              plan_first[s] <= queue_head.start[i];
              plan_stop[s] <= queue_head.stop[i];
              plan_step[s] <= 3'(place - queue_head.steps[i]);
              plan_last_step[s] <= queue_head.last_step[i];
            end
          end
        end
        plan_partition <= queue_head.partition;
        plan_base <= queue_head.origin;
      end else begin
        plan_index <= word_index;
        for (int lane = 0; lane < 4; lane++) begin
          plan_partition[lane] <= first_row[lane].partition;
          plan_base[lane] <= first_row[lane].relative + 17'(field_offset);
        end
        // a wide step fills its 4-byte slot s
        for (int s = 0; s < 4; s++) begin
          plan_live[s] <= wide_live[s];
          plan_lane[s] <= wide_lane[s];
          plan_first[s] <= {3'(s), 2'b00};
          plan_stop[s] <= {3'(s), 2'b00} + 5'd4;
          plan_step[s] <= '0;
          plan_last_step[s] <= '0;
        end
      end
      plan_wide_slot <= wide_slot;
    end
  end

`ifndef SYNTHESIS
  logic plan_issued;
  logic [$bits({plan_tails, plan_word, plan_index, plan_first, plan_stop, plan_live, plan_lane, plan_step,
                plan_last_step, plan_partition, plan_base, plan_wide_slot})-1:0] plan_before;

  always_ff @(posedge clk) begin
    plan_issued <= issue;
    plan_before <= {plan_tails, plan_word, plan_index, plan_first, plan_stop, plan_live, plan_lane, plan_step,
                    plan_last_step, plan_partition, plan_base, plan_wide_slot};
    if (!rst && !restart && !start && plan_valid && !plan_issued)
      assert ({plan_tails, plan_word, plan_index, plan_first, plan_stop, plan_live, plan_lane, plan_step,
               plan_last_step, plan_partition, plan_base, plan_wide_slot} == plan_before)
        else $error("front_chunker: a valid plan changed without an issue");
  end
`endif

  // one adder and one shifter a step, after the row or slot is selected
  scatter_req_t [3:0] built;

  always_comb begin
    logic [3:0] chunk_start;
    logic [1:0] slot;
    logic [31:0] slot_word;
    logic [2:0] step;
    logic [2:0] length;
    logic [1:0] lane;
    logic [16:0] addend;
    for (int s = 0; s < 4; s++) begin
      lane = plan_lane[s];
      step = plan_step[s];
      slot = plan_first[s][3:2] + step[1:0];
      chunk_start = step == 3'd0 ? plan_first[s][3:0] : {slot, 2'b00};

      // the length comes from the step's place in its row, not from the
      // chunk's end, to keep an adder and a compare off the output sets
      if (step == 3'd0)
        length = plan_last_step[s] == 3'd0 ? plan_stop[s][2:0] - plan_first[s][2:0] :
                                             3'd4 - 3'(plan_first[s][1:0]);
      else if (step == plan_last_step[s])
        length = plan_stop[s][1:0] == 2'd0 ? 3'd4 : 3'(plan_stop[s][1:0]);
      else
        length = 3'd4;

      addend = plan_tails ? {plan_index, chunk_start} : {11'd0, plan_wide_slot[s], 2'b00};
      built[s].valid = plan_live[s];
      built[s].partition = plan_partition[lane];
      built[s].offset = plan_base[lane] + addend;
      // a chunk never crosses a slot, so only its slot is shifted
      slot_word = plan_word[32*chunk_start[3:2] +: 32];
      built[s].data = slot_word >> (8 * chunk_start[1:0]);
      built[s].length = length;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && plan_valid)
      for (int s = 0; s < 4; s++) begin
        logic [4:0] slot_start, chunk_start, chunk_stop;
        slot_start = {plan_first[s][4:2] + plan_step[s], 2'b00};
        chunk_start = plan_step[s] == 3'd0 ? plan_first[s] : slot_start;
        chunk_stop = plan_stop[s] < slot_start + 5'd4 ? plan_stop[s] : slot_start + 5'd4;
        assert (built[s].length == 3'(chunk_stop - chunk_start))
          else $error("front_chunker: step %0d length %0d differs from its chunk's bytes", s, built[s].length);
      end
`endif

  // chunks leave from registers, two sets in turn. the scatter lanes read
  // their base tables at the offer, so its valid and partition are
  // registered for the next cycle apart from the sets
  scatter_req_t [1:0][3:0] held;
  logic [3:0]              offer_valid;
  logic [3:0][7:0]         offer_partition;

  always_comb begin
    request = held[out_read];
    for (int s = 0; s < 4; s++) begin
      request[s].valid = offer_valid[s];
      request[s].partition = offer_partition[s];
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0]         count_next;
    logic               read_next;
    scatter_req_t [3:0] head_next;
    count_next = out_count + 2'(plan_move) - 2'(out_leave);
    read_next = out_read ^ out_leave;
    head_next = plan_move && out_write == read_next ? built : held[read_next];
    for (int s = 0; s < 4; s++) offer_partition[s] <= head_next[s].partition;
    if (plan_move) held[out_write] <= built;
    if (rst || restart || start) begin
      out_count <= '0;
      out_write <= 1'b0;
      out_read <= 1'b0;
      offer_valid <= '0;
    end else begin
      out_count <= count_next;
      if (plan_move) out_write <= !out_write;
      out_read <= read_next;
      for (int s = 0; s < 4; s++) offer_valid[s] <= count_next != 2'd0 && head_next[s].valid;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      for (int s = 0; s < 4; s++)
        assert (offer_valid[s] == (held[out_read][s].valid && out_valid) &&
                (!offer_valid[s] || offer_partition[s] == held[out_read][s].partition))
          else $error("front_chunker: the offer registers differ from the set on offer");
`endif

  // the rows near the window at a section's start are registered from the
  // batch's row count, which is set long before. the count is copied first,
  // so the compare is built beside the chunker and not shared with the
  // parser's compares of the same count.
  logic [11:0] rows_copy;
  logic [2:0]  rows_near_start;

  always_ff @(posedge clk) begin
    rows_copy <= rows;
    rows_near_start <= near(rows_copy);
  end

  always_ff @(posedge clk) begin
    if (rst || restart || start) begin
      row <= '0;
      rows_left <= rows;
      rows_near <= rows_near_start;
    end else if (tail_section) begin
      row <= row + 12'(tail_used);
    end else if (wide_issue) begin
      row <= row + 12'(wide_used);
      rows_left <= rows_left - 12'(wide_used);
      rows_near <= rows_near_after;
    end
  end

endmodule
