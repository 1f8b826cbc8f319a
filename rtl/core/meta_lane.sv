module meta_lane
  import front_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         restart,

  input  logic [7:0]   prefix_bytes,
  input  logic [5:0]   slices,
  input  logic [9:0]   rows,
  input  logic [12:0]  fixed_bytes,
  input  logic [3:0]   null_bytes,
  input  logic [2:0]   variables,

  input  lane_cmd_t    cmd,
  input  logic         section_start,
  input  logic [5:0]   complete_before,
  input  logic [5:0]   complete_after,
  input  logic [1:0]   complete_slices,
  output logic [1:0]   null_busy,
  output logic [1:0]   null_busy_next,

  output logic         size_valid,
  output logic [7:0]   size_partition,
  output logic [16:0]  size_value,

  input  logic         relative_valid,
  input  logic [16:0]  relative_value,

  input  logic         emit_enable,
  output logic [5:0]   emit_slice,
  output logic [8:0]   emit_row,
  output logic         emit_done,
  output scatter_req_t slice_req,
  input  logic         slice_ready,
  output logic [14:0]  pending,
  output logic         slice_busy,
  output logic         slices_waiting,

  input  logic         stream_start,
  input  logic [1:0]   stream_column,
  input  logic         stream_enable,
  output logic         head_valid,
  output row_record_t  head,
  output logic [16:0]  head_coming_end,
  input  logic         head_pop
);

  // stores
  logic [8:0]  partition_read_address, relative_read_address, variable_read_address;
  logic [7:0]  partition_read;
  logic [16:0] relative_read;
  logic [3:0][32:0] variable_read;
  logic [3:0][15:0] loaded_lengths;
  logic [10:0]      ring_read_address;
  logic [3:0][7:0]  ring_read;

  // the size read flag is taken from the command, never from its staged copy
  /* verilator lint_off UNUSEDSIGNAL */
  lane_cmd_t   staged;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       ring_write;
  logic [3:0][8:0]  ring_write_address;
  logic [3:0][31:0] ring_write_data;
  logic [3:0][3:0]  ring_write_enable;
  logic [8:0]  relative_count;

  front_ram #(.WIDTH(8), .DEPTH(512)) partition_store (
    .clk, .write(staged.valid && staged.op == LANE_PID), .write_address(staged.row),
    .write_data(staged.partition), .write_enable(1'b1),
    .read_address(partition_read_address), .read_data(partition_read));

  front_ram #(.WIDTH(17), .DEPTH(512)) relative_store (
    .clk, .write(relative_valid), .write_address(relative_count),
    .write_data(relative_value), .write_enable(1'b1),
    .read_address(relative_read_address), .read_data(relative_read));

  for (genvar c = 0; c < 4; c++) begin : variable_stores
    front_ram #(.WIDTH(33), .DEPTH(512)) store (
      .clk, .write(staged.valid && staged.op == LANE_VAR && staged.column == 2'(c)),
      .write_address(staged.row), .write_data({staged.end_offset[16:0], staged.length}),
      .write_enable(1'b1), .read_address(variable_read_address), .read_data(variable_read[c]));
  end

  // byte e of every slice, four rows a word, one enable a row, read one row at a time
  for (genvar e = 0; e < 4; e++) begin : ring_stores
    front_ram #(.WIDTH(32), .DEPTH(512), .LANES(4), .PART_READ(1'b1)) store (
      .clk, .write(ring_write[e]),
      .write_address(ring_write_address[e]), .write_data(ring_write_data[e]),
      .write_enable(ring_write_enable[e]), .read_address(ring_read_address),
      .read_data(ring_read[e]));
  end

  always_ff @(posedge clk) begin
    if (rst || restart) relative_count <= '0;
    else if (relative_valid) relative_count <= relative_count + 9'd1;
  end

  // port owners, the command first
  logic command_read, stream_read, emit_read;
  logic stream_want, emit_want;
  logic [8:0] stream_row, emit_address_row;
  // whether the row stream has rows left, registered for the row of the next cycle
  logic       stream_more;

  // the ports are taken for a sizing word even while it stalls, to keep the stall off the read address
  assign command_read = cmd.size_read;
  assign stream_read = stream_want && !command_read;
  assign emit_read = emit_want && !command_read && !stream_want;

  always_comb begin
    partition_read_address = emit_address_row;
    relative_read_address = emit_address_row;
    variable_read_address = emit_address_row;
    if (command_read) begin
      partition_read_address = cmd.row;
      variable_read_address = cmd.row;
    end else if (stream_want) begin
      partition_read_address = stream_row;
      relative_read_address = stream_row;
      variable_read_address = stream_row;
    end
  end

  // null bit planes, 32 rows of one nullable column a word, one null byte in each of two sets.
  // plane c is stored rotated by c nibbles, as the skew below takes it, so the slow block RAM
  // output goes straight to the skew RAMs
  logic [7:0]  plane_read_address;
  logic [31:0] plane_read;
  logic [31:0] plane_write;

  always_comb begin
    plane_write = staged.null_bits;
    if (staged.null_plane[0]) plane_write = {plane_write[27:0], plane_write[31:28]};
    if (staged.null_plane[1]) plane_write = {plane_write[23:0], plane_write[31:24]};
    if (staged.null_plane[2]) plane_write = {plane_write[15:0], plane_write[31:16]};
  end

  front_ram #(.WIDTH(32), .DEPTH(256)) plane_store (
    .clk, .write(staged.valid && staged.op == LANE_NULL),
    .write_address({staged.null_byte[0], staged.null_plane, staged.row[3:0]}),
    .write_data(plane_write), .write_enable(1'b1),
    .read_address(plane_read_address), .read_data(plane_read));

  // merge of a finished null byte into the ring, eight planes of 32 rows loaded into one of
  // two buffers while the other is written out four rows a cycle
  logic        merge_active, merge_queued;
  logic [3:0]  merge_byte, queued_byte;
  logic [3:0]  merge_columns, queued_columns;
  logic [5:0]  merge_blocks;
  logic [7:0]  merge_words;
  logic [4:0]  load_block;
  logic [2:0]  load_plane;
  logic        load_bank, load_issue;
  logic        landing;
  logic        landing_bank;
  logic [2:0]  landing_plane;
  logic [1:0]  bank_full;
  logic        write_bank;
  logic [6:0]  write_word;
  logic [7:0][2:0] skew_row;
  logic        merge_write, merge_blocked, merge_step, merge_last;
  logic [31:0] merge_data;
  logic [3:0]  merged_bytes, merged_bytes_next;
  logic [9:0]  merged_rows, merged_rows_next;

  // the merge's block and word counts are registered from the lane's row
  // count, which is set at the header's decode, long before a null byte is
  // merged
  logic [7:0] merge_last_word;

  always_ff @(posedge clk) begin
    merge_blocks <= 6'((rows + 10'd31) >> 5);
    merge_words <= 8'((rows + 10'd3) >> 2);
    merge_last_word <= 8'((rows + 10'd3) >> 2) - 8'd1;
  end
  assign load_issue = merge_active && 6'(load_block) < merge_blocks && !bank_full[load_bank];
  assign plane_read_address = {merge_byte[0], load_plane, load_block[3:0]};

  assign merge_write = merge_active && bank_full[write_bank];
  assign merge_blocked = staged.valid && staged.op == LANE_RING && staged.ring_write[merge_byte[1:0]];
  assign merge_step = merge_write && !merge_blocked;
  assign merge_last = 8'(write_word) >= merge_last_word;

  // the two buffers are held skewed in eight 16 x 4 RAMs, nibble k of plane c in RAM (c + k) mod 8 at
  // {buffer, c}, so a plane is written in one cycle and a ring word read in one cycle. the plane is
  // stored rotated by c nibbles, and the ring word is rotated by k on the way out. the row of RAM j,
  // j - k, is a register of its own, stepped with the word, so no subtract lies before the read
  logic [31:0]     landing_word;
  logic [7:0][3:0] skew_read;

  assign landing_word = plane_read;

  for (genvar j = 0; j < 8; j++) begin : skew
    logic [3:0] memory [16];

    always_ff @(posedge clk) begin
      if (landing) memory[{landing_bank, landing_plane}] <= landing_word[4*j +: 4];
    end

    assign skew_read[j] = memory[{write_bank, skew_row[j]}];
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [7:0] turned;
      for (int j = 0; j < 8; j++) turned[j] = skew_read[j][p];
      if (write_word[0]) turned = {turned[0], turned[7:1]};
      if (write_word[1]) turned = {turned[1:0], turned[7:2]};
      if (write_word[2]) turned = {turned[3:0], turned[7:4]};
      for (int c = 0; c < 8; c++) merge_data[8*p + c] = 4'(c) < merge_columns && turned[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      merge_active <= 1'b0;
      merge_queued <= 1'b0;
      landing <= 1'b0;
      bank_full <= '0;
    end else begin
      landing <= load_issue;
      landing_bank <= load_bank;
      landing_plane <= load_plane;
      if (load_issue) begin
        load_plane <= load_plane + 3'd1;
        if (load_plane == 3'd7) begin
          load_block <= load_block + 5'd1;
          load_bank <= !load_bank;
        end
      end
      if (landing) begin
        if (landing_plane == 3'd7) bank_full[landing_bank] <= 1'b1;
      end

      if (merge_step) begin
        write_word <= write_word + 7'd1;
        for (int j = 0; j < 8; j++) skew_row[j] <= skew_row[j] - 3'd1;
        if (write_word[2:0] == 3'd7 || merge_last) begin
          bank_full[write_bank] <= 1'b0;
          write_bank <= !write_bank;
        end
        if (merge_last) begin
          merge_active <= 1'b0;
        end
      end

      if (staged.valid && staged.op == LANE_NULL && staged.null_last) begin
        queued_byte <= staged.null_byte;
        queued_columns <= staged.null_columns;
        merge_queued <= 1'b1;
      end
      if (merge_queued && !merge_active) begin
        merge_queued <= 1'b0;
        merge_byte <= queued_byte;
        merge_columns <= queued_columns;
        load_block <= '0;
        load_plane <= '0;
        load_bank <= 1'b0;
        write_bank <= 1'b0;
        write_word <= '0;
        for (int j = 0; j < 8; j++) skew_row[j] <= 3'(j);
        if (merge_words != 8'd0) merge_active <= 1'b1;
      end
    end
  end

  // busy plane sets
  always_comb begin
    null_busy_next = null_busy;
    if (merge_step && merge_last) null_busy_next[merge_byte[0]] = 1'b0;
    if (staged.valid && staged.op == LANE_NULL && staged.null_last) null_busy_next[staged.null_byte[0]] = 1'b1;
    if (merge_queued && !merge_active && merge_words == 8'd0) null_busy_next[queued_byte[0]] = 1'b0;
    if (rst || restart) null_busy_next = '0;
  end

  always_ff @(posedge clk) null_busy <= null_busy_next;

  // the merge's progress of the next cycle, which the emitter's flags are
  // registered from
  always_comb begin
    merged_bytes_next = merged_bytes;
    merged_rows_next = merged_rows;
    if (merge_step) begin
      merged_rows_next = merged_rows + 10'd4;
      if (merge_last) begin
        merged_bytes_next = merged_bytes + 4'd1;
        merged_rows_next = '0;
      end
    end
    if (merge_queued && !merge_active && merge_words == 8'd0) merged_bytes_next = merged_bytes + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      merged_bytes <= '0;
      merged_rows <= '0;
    end else begin
      merged_bytes <= merged_bytes_next;
      merged_rows <= merged_rows_next;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      ring_write[e] = staged.valid && staged.op == LANE_RING && staged.ring_write[e];
      ring_write_address[e] = staged.ring_address[e];
      ring_write_data[e] = staged.ring_data[e];
      ring_write_enable[e] = staged.ring_enable[e];
      if (!ring_write[e] && merge_write && merge_byte[1:0] == 2'(e)) begin
        ring_write[e] = 1'b1;
        ring_write_address[e] = {write_word, merge_byte[3:2]};
        ring_write_data[e] = merge_data;
        ring_write_enable[e] = 4'hF;
      end
    end
  end

  assign ring_read_address = {emit_row[8:2], emit_slice[1:0], emit_row[1:0]};

  // kept on the process, or synthesis merges the fields that are equal in
  // all four lanes into one register, which then drives the other lanes
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || restart) staged <= '0;
    else staged <= cmd;
  end

  // row sizes for the cursor engine, store outputs registered first. the
  // fixed size and the row's own length are added as they are registered
  logic        sizing, sizing_fixed;
  logic [7:0]  sizing_partition;
  logic [16:0] sizing_base;
  logic [17:0] earlier_pair;
  logic [16:0] earlier_lengths;
  logic [2:0][15:0] earlier;
  logic [18:0] size_sum;

  // the two pairs of the size are kept apart, or synthesis adds the base to
  // the row stream's sum of the three lengths and puts three carry chains in
  // a row
  (* keep *) logic [17:0] size_lengths;
  (* keep *) logic [17:0] size_base;

  assign size_lengths = 18'(earlier[0]) + 18'(earlier[1]);
  assign size_base = 18'(sizing_base) + 18'(earlier[2]);
  assign size_sum = 19'(size_lengths) + 19'(size_base);

  always_ff @(posedge clk) begin
    if (rst || restart) sizing <= 1'b0;
    else sizing <= staged.valid && staged.size_out;
    sizing_fixed <= staged.op == LANE_PID;
    sizing_partition <= staged.op == LANE_VAR ? partition_read : staged.partition;
    sizing_base <= 17'(fixed_bytes) + 17'(staged.length);
  end

  always_ff @(posedge clk) begin
    if (rst || restart) size_valid <= 1'b0;
    else size_valid <= sizing;
    size_partition <= sizing_partition;
    size_value <= sizing_fixed ? 17'(fixed_bytes) : (size_sum > 19'h1FFFF ? 17'h1FFFF : size_sum[16:0]);
  end

  // slice completion
  logic [8:0]  written;
  logic [14:0] completed;
  logic [14:0] emitted;
  logic [5:0]  before_now, after_now;

  // the slices a command completes are found as it is staged, from the
  // parser's count for the section, which is already the new section's in
  // the cycle of section_start. a section adds at most two bytes to a row's
  // fill, so the count is 0, 1 or 2 (asserted in the parser) and a shift
  // takes the place of a multiplier.
  logic [6:0] completion;

  always_ff @(posedge clk)
    completion <= complete_slices[1] ? {cmd.rows, 1'b0} : complete_slices[0] ? 7'(cmd.rows) : 7'd0;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      written <= '0;
      completed <= '0;
      before_now <= '0;
      after_now <= '0;
    end else begin
      if (staged.valid && staged.op != LANE_PID)
        completed <= completed + 15'(completion);
      if (section_start) begin
        written <= '0;
        before_now <= complete_before;
        after_now <= complete_after;
      end else if (staged.valid && staged.op != LANE_PID) begin
        written <= written + 9'(staged.rows);
      end
    end
  end

  assign pending = completed - emitted;

  // slice emitter, slice by slice over the lane's rows
  logic        issued, loaded;
  logic [5:0]  issued_slice, loaded_slice;
  logic [7:0]  loaded_partition;
  logic [16:0] loaded_relative;
  logic [31:0] loaded_ring;
  logic [3:0]  queue_count;
  // room for a slice read in the queue with the stages in flight, a register
  // found for each choice of a read and a pop, which select
  logic        queue_room;
  logic        slice_complete;
  scatter_req_t queue [8];
  logic [2:0]  queue_head;
  scatter_req_t built;

  // the compares of the emit position with the batch's and the section's
  // counts are registered for the position of the next cycle, found with a
  // read and without one, and the read selects
  typedef struct packed {
    logic       done;
    logic       below_before;
    logic       below_after;
    logic       row_last;
    logic       merged;
    logic       row_written;
  } emit_flags_t;

  emit_flags_t emit_flags;
  // the emit position plus one, kept beside it so no adder lies before the flags
  logic [5:0]  emit_slice_plus;
  logic [8:0]  emit_row_plus;

  // the row's null bytes merged and the row written are found the same way,
  // from the merge's progress and the rows written of the next cycle
  // whether a slice is past the null bytes, and its highest null byte, are
  // registered for the emit slice and the one after it. the high byte matters
  // only while the slice holds null bytes, so it is below 15.
  typedef struct packed {
    logic       clear;
    logic [3:0] high;
  } slice_nulls_t;

  slice_nulls_t nulls_now, nulls_plus;

  function automatic slice_nulls_t nulls_of(input logic [5:0] slice);
    slice_nulls_t nulls;
    logic [7:0]   first;
    first = {slice, 2'b00};
    nulls.clear = first >= 8'(null_bytes);
    nulls.high = 4'(first + 8'd3 < 8'(null_bytes) ? first + 8'd3 : 8'(null_bytes) - 8'd1);
    return nulls;
  endfunction

  always_ff @(posedge clk) begin
    logic advance;
    advance = emit_read && emit_flags.row_last;
    if (rst || restart) begin
      nulls_now <= nulls_of('0);
      nulls_plus <= nulls_of(6'd1);
    end else begin
      nulls_now <= (nulls_of(emit_slice_plus) & {$bits(slice_nulls_t){advance}}) |
                   (nulls_of(emit_slice) & {$bits(slice_nulls_t){!advance}});
      nulls_plus <= (nulls_of(emit_slice_plus + 6'd1) & {$bits(slice_nulls_t){advance}}) |
                    (nulls_of(emit_slice_plus) & {$bits(slice_nulls_t){!advance}});
    end
  end

  function automatic emit_flags_t emit_flags_at(input logic [5:0] slice, input logic [8:0] row,
                                                input logic [5:0] before_count, input logic [5:0] after_count,
                                                input logic [8:0] written_count, input slice_nulls_t nulls);
    emit_flags_t flags;
    logic        clear;
    logic [3:0]  high, bytes_after;
    logic        below, level, below_after, level_after, row_merged, row_merged_step;
    flags.done = slice >= slices || rows == 10'd0;
    flags.below_before = slice < before_count;
    flags.below_after = slice < after_count;
    flags.row_last = 10'(row) + 10'd1 >= rows;
    flags.row_written = row < written_count;
    clear = nulls.clear;
    high = nulls.high;
    // the merge moves on late in the cycle, so the row is checked against
    // every way it can move, and the move selects
    bytes_after = merged_bytes + 4'd1;
    below = high < merged_bytes;
    level = high == merged_bytes;
    below_after = high < bytes_after;
    level_after = high == bytes_after;
    row_merged = 10'(row) < merged_rows;
    row_merged_step = 10'(row) < merged_rows + 10'd4;
    if (merge_queued && !merge_active && merge_words == 8'd0)
      flags.merged = below_after || (level_after && row_merged);
    else if (merge_step && merge_last)
      flags.merged = below_after;
    else if (merge_step)
      flags.merged = below || (level && row_merged_step);
    else
      flags.merged = below || (level && row_merged);
    flags.merged = flags.merged || clear;
    return flags;
  endfunction

  always_ff @(posedge clk) begin
    logic [5:0] before_next, after_next;
    logic [8:0] written_next;
    emit_flags_t read_flags, stay_flags;
    before_next = section_start ? complete_before : before_now;
    after_next = section_start ? complete_after : after_now;
    if (section_start) written_next = '0;
    else if (staged.valid && staged.op != LANE_PID) written_next = written + 9'(staged.rows);
    else written_next = written;
    // the flags of both positions are found before the read and combined by
    // gates, not a multiplexer, so synthesis does not share one compare
    // behind a select of the positions
    read_flags = emit_flags.row_last ?
                 emit_flags_at(emit_slice_plus, '0, before_next, after_next, written_next, nulls_plus) :
                 emit_flags_at(emit_slice, emit_row_plus, before_next, after_next, written_next, nulls_now);
    stay_flags = emit_flags_at(emit_slice, emit_row, before_next, after_next, written_next, nulls_now);
    if (rst || restart) begin
      emit_flags <= emit_flags_at('0, '0, '0, '0, '0, nulls_now);
      emit_flags.merged <= 1'b0;
    end
    else emit_flags <= (read_flags & {$bits(emit_flags_t){emit_read}}) | (stay_flags & {$bits(emit_flags_t){!emit_read}});
  end

  assign emit_done = emit_flags.done;

  // null bytes of the slice must also have been merged for the row
  assign slice_complete = emit_flags.merged &&
                          (emit_flags.below_before || (emit_flags.below_after && emit_flags.row_written));
  // a 2-byte column fills a ring word in two writes, and the store gives no data on a read of the word
  // being written, so the emitter waits a cycle rather than read the first half during the second write
  logic ring_clash;

  // registered from the command to be staged, for the read position of the
  // next cycle with a read and without one, combined by gates as the flags are
  always_ff @(posedge clk) begin
    logic [8:0] read_word, stay_word;
    logic       clash_read, clash_stay;
    stay_word = {emit_row[8:2], emit_slice[1:0]};
    read_word = emit_flags.row_last ? {7'd0, emit_slice_plus[1:0]} : {emit_row_plus[8:2], emit_slice[1:0]};
    clash_read = 1'b0;
    clash_stay = 1'b0;
    for (int e = 0; e < 4; e++) begin
      if (cmd.ring_write[e] && cmd.ring_address[e] == read_word) clash_read = 1'b1;
      if (cmd.ring_write[e] && cmd.ring_address[e] == stay_word) clash_stay = 1'b1;
    end
    if (rst || restart) ring_clash <= 1'b0;
    else ring_clash <= cmd.valid && cmd.op == LANE_RING && ((clash_read && emit_read) || (clash_stay && !emit_read));
  end

  assign emit_want = emit_enable && !emit_done && slice_complete && !ring_clash &&
                     queue_room;
  assign emit_address_row = emit_row;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      emit_slice <= '0;
      emit_row <= '0;
      emit_slice_plus <= 6'd1;
      emit_row_plus <= 9'd1;
      emitted <= '0;
      issued <= 1'b0;
      loaded <= 1'b0;
    end else begin
      issued <= emit_read;
      loaded <= issued;
      issued_slice <= emit_slice;
      if (emit_read) begin
        emitted <= emitted + 15'd1;
        if (emit_flags.row_last) begin
          emit_row <= '0;
          emit_row_plus <= 9'd1;
          emit_slice <= emit_slice_plus;
          emit_slice_plus <= emit_slice_plus + 6'd1;
        end else begin
          emit_row <= emit_row_plus;
          emit_row_plus <= emit_row_plus + 9'd1;
        end
      end
    end
  end

  // store outputs of an issued slice are registered before the chunk is built
  always_ff @(posedge clk) begin
    loaded_slice <= issued_slice;
    loaded_partition <= partition_read;
    loaded_relative <= relative_read;
    loaded_ring <= ring_read;
    for (int c = 0; c < 4; c++) loaded_lengths[c] <= variable_read[c][15:0];
  end

  always_comb begin
    logic [7:0] first, length_place, remaining;
    first = {loaded_slice, 2'b00};
    built.valid = 1'b1;
    built.partition = loaded_partition;
    built.offset = loaded_relative + 17'(first);
    remaining = prefix_bytes - first;
    built.length = remaining > 8'd4 ? 3'd4 : remaining[2:0];
    for (int e = 0; e < 4; e++) begin
      built.data[8*e +: 8] = loaded_ring[8*e +: 8];
      length_place = first + 8'(e) - 8'(null_bytes);
      if (first + 8'(e) >= 8'(null_bytes) && length_place < {4'd0, variables, 1'b0})
        built.data[8*e +: 8] = loaded_lengths[length_place[2:1]][8*length_place[0] +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      queue_count <= '0;
      queue_room <= 1'b1;
      queue_head <= '0;
    end else begin
      logic pop;
      pop = queue_count != 4'd0 && slice_ready;
      if (loaded) queue[queue_head + queue_count[2:0]] <= built;
      if (pop) queue_head <= queue_head + 3'd1;
      // the counts with and without a pop are found before the scatter lane's
      // ready arrives, which selects one
      if (pop) queue_count <= loaded ? queue_count : queue_count - 4'd1;
      else queue_count <= loaded ? queue_count + 4'd1 : queue_count;
      begin
        logic [3:0] held;
        held = queue_count + 4'(issued) + 4'(loaded);
        queue_room <= (emit_read && pop && held < 4'd8) || (emit_read && !pop && held < 4'd7) ||
                      (!emit_read && pop && held < 4'd9) || (!emit_read && !pop && held < 4'd8);
      end
    end
  end

  always_comb begin
    slice_req = queue[queue_head];
    slice_req.valid = queue_count != 4'd0;
  end

  // a slice read in the last cycles is still on its way to the queue, and the batch must not end before it
  assign slice_busy = issued || loaded || queue_count != 4'd0;

  // completed slices waiting for a later command
  always_ff @(posedge clk)
    if (rst || restart) slices_waiting <= 1'b1;
    else slices_waiting <= pending == '0 ||
                           emit_enable && !emit_done && !slice_complete && !cmd.valid && !staged.valid &&
                           !merge_queued && !merge_active;

  // row stream for wide fields and tails: a read, two sum stages and a queue of eight
  logic        stream_active;
  logic [1:0]  column;
  logic        fetched, summed, finished_sum;
  row_record_t fifo [8];
  logic [2:0]  fifo_read, fifo_write;
  logic [3:0]  fifo_count;
  logic [7:0]  fetch_partition, sum_partition;
  logic [16:0] fetch_relative, sum_relative;
  logic [16:0] fetch_end, sum_end;
  logic [15:0] fetch_length;
  logic [16:0] sum_near, sum_lengths;
  row_record_t record;
  logic [3:0]  stream_held;
  logic        head_take, head_fill, head_full;
  logic [3:0]  count_taken, count_kept;

  // records in flight from the read to the head, counted as they go so the read port choice
  // sees a register rather than a sum
  assign stream_want = stream_active && stream_enable && stream_more && !stream_held[3] &&
                       !command_read;

  // the queue head is a register of its own, filled from the queue or straight from the sums
  assign head_take = !head_full || head_pop;
  assign head_fill = fifo_count != 4'd0 || finished_sum;

  // the pop arrives late from the chunker, so it only selects between counts found without it
  assign count_kept = fifo_count + 4'(finished_sum);
  assign count_taken = fifo_count != 4'd0 ? count_kept - 4'd1 : 4'd0;

  // end of the record the head takes next, so the chunker can place it a cycle ahead
  assign head_coming_end = fifo_count != 4'd0 ? fifo[fifo_read].end_offset : record.end_offset;

  always_ff @(posedge clk) begin
    if (fetched) begin
      fetch_partition <= partition_read;
      fetch_relative <= relative_read;
      fetch_end <= variable_read[column][32:16];
      fetch_length <= variable_read[column][15:0];
    end
    if (summed) begin
      sum_partition <= fetch_partition;
      sum_relative <= fetch_relative;
      sum_end <= fetch_end;
      sum_near <= fetch_relative + 17'(fixed_bytes) + 17'(fetch_length);
      sum_lengths <= earlier_lengths;
    end
  end

  // the lengths of the columns before the current one, for the row sizes and for the row stream,
  // which never read the stores in the same cycle. they are registered from the store outputs with
  // the columns after the current one cleared, so no select lies between the register and the sums
  always_ff @(posedge clk)
    for (int c = 0; c < 3; c++)
      earlier[c] <= 2'(c) < (fetched ? column : staged.column) ? variable_read[c][15:0] : 16'd0;

  assign earlier_pair = 18'(earlier[0]) + 18'(earlier[1]);
  assign earlier_lengths = 17'(earlier_pair + 18'(earlier[2]));

  always_comb begin
    record.partition = sum_partition;
    record.relative = sum_relative;
    record.end_offset = sum_end;
    record.origin = sum_near + sum_lengths - sum_end;
  end

  always_ff @(posedge clk) begin
    if (rst || restart || stream_start) begin
      stream_active <= stream_start && !restart && !rst;
      column <= stream_column;
      stream_row <= '0;
      stream_more <= rows != 10'd0;
      fetched <= 1'b0;
      summed <= 1'b0;
      finished_sum <= 1'b0;
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      stream_held <= '0;
      head_full <= 1'b0;
    end else begin
      fetched <= stream_read;
      summed <= fetched;
      finished_sum <= summed;
      if (stream_read) stream_row <= stream_row + 9'd1;
      stream_more <= stream_read ? 10'(stream_row) + 10'd1 < rows : 10'(stream_row) < rows;
      // every finished record is written, and one the head takes directly is
      // read out again at once, so the write does not wait for the pops
      if (finished_sum) begin
        fifo[fifo_write] <= record;
        fifo_write <= fifo_write + 3'd1;
      end
      if (head_take) fifo_read <= fifo_read + 3'(head_fill);
      head_full <= head_take ? head_fill : 1'b1;
      fifo_count <= head_take ? count_taken : count_kept;
      stream_held <= head_full && head_pop ? stream_held + 4'(stream_read) - 4'd1 : stream_held + 4'(stream_read);
    end
  end

  // a second head flag for the chunker. yosys merges it with head_full in
  // spite of the keep, so the netlist holds one register and the copy does
  // not place a flag beside the chunker's row stage
  (* keep *) always_ff @(posedge clk)
    if (rst || restart || stream_start) head_valid <= 1'b0;
    else head_valid <= head_take ? head_fill : 1'b1;

  // the head is loaded on every take, so the late pop reaches its enable through one gate. a head
  // loaded without a record is not valid, and the chunker does not read it
  always_ff @(posedge clk) begin
    if (head_take) head <= fifo_count != 4'd0 ? fifo[fifo_read] : record;
  end

`ifndef SYNTHESIS
  // the stores have no read-during-write logic, so a read that is used never meets a write of its word
  logic size_taken;
  assign size_taken = command_read && cmd.valid && cmd.size_out;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (head_valid == head_full)
        else $error("meta_lane: head flag copy %0d differs from the head flag", head_valid);
      assert (!(staged.valid && staged.op == LANE_PID && (size_taken || stream_read || emit_read) &&
                partition_read_address == staged.row))
        else $error("meta_lane: partition store read and written at row %0d", staged.row);
      assert (!(relative_valid && (stream_read || emit_read) && relative_read_address == relative_count))
        else $error("meta_lane: relative store read and written at row %0d", relative_count);
      assert (!(staged.valid && staged.op == LANE_VAR && (size_taken || stream_read || emit_read) &&
                variable_read_address == staged.row))
        else $error("meta_lane: variable store read and written at row %0d", staged.row);
      assert (!(staged.valid && staged.op == LANE_NULL && load_issue &&
                plane_read_address == {staged.null_byte[0], staged.null_plane, staged.row[3:0]}))
        else $error("meta_lane: plane store read and written at word %0d", plane_read_address);
      for (int e = 0; e < 4; e++)
        assert (!(ring_write[e] && emit_read && ring_write_address[e] == ring_read_address[10:2]))
          else $error("meta_lane: ring store %0d read and written at word %0d", e, ring_read_address[10:2]);
    end
  end

  // the emitter's flags and the queue room are registered a cycle ahead, so
  // each is held against the expression it replaces
  logic nulls_merged_now, slice_complete_now, ring_clash_now;

  always_comb begin
    logic [7:0] first, high;
    first = {emit_slice, 2'b00};
    high = first + 8'd3 < 8'(null_bytes) ? first + 8'd3 : 8'(null_bytes) - 8'd1;
    nulls_merged_now = first >= 8'(null_bytes) || high < 8'(merged_bytes) ||
                       (high == 8'(merged_bytes) && 10'(emit_row) < merged_rows);
    slice_complete_now = nulls_merged_now &&
                         (emit_slice < before_now || (emit_slice < after_now && emit_row < written));
    ring_clash_now = 1'b0;
    for (int e = 0; e < 4; e++)
      if (staged.ring_write[e] && staged.ring_address[e] == ring_read_address[10:2]) ring_clash_now = 1'b1;
    ring_clash_now = ring_clash_now && staged.valid && staged.op == LANE_RING;
  end

  always_ff @(posedge clk)
    if (!rst && !restart && emit_enable) begin
      assert (emit_slice_plus == emit_slice + 6'd1 && emit_row_plus == emit_row + 9'd1)
        else $error("meta_lane: emit position plus one is %0d/%0d at %0d/%0d",
                    emit_slice_plus, emit_row_plus, emit_slice, emit_row);
      assert (emit_done == (emit_slice >= slices || rows == 10'd0))
        else $error("meta_lane: registered emit_done %0d disagrees at slice %0d", emit_done, emit_slice);
      assert (emit_done || slice_complete == slice_complete_now)
        else $error("meta_lane: registered slice completion %0d disagrees at slice %0d row %0d",
                    slice_complete, emit_slice, emit_row);
      assert (ring_clash == ring_clash_now)
        else $error("meta_lane: registered ring clash %0d disagrees", ring_clash);
      assert (queue_room == (queue_count + 4'(issued) + 4'(loaded) < 4'd8))
        else $error("meta_lane: registered queue room %0d disagrees", queue_room);
      // stream_more follows a change of rows a cycle late, which can only
      // hold a read back, never let one past the last row
      assert (!stream_active || !stream_more || 10'(stream_row) < rows)
        else $error("meta_lane: registered stream_more past the last row %0d", stream_row);
    end
`endif

endmodule
