module front_path
  import c2r_pkg::*;
  import front_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  ingress_pair_t       in_pair,
  output logic                in_ready,

  output logic                batch_begin,
  output logic [15:0]         batch_begin_sequence,
  input  logic                batch_grant,
  output logic                batch_end,
  output logic                batch_drop,
  output logic [15:0]         batch_drop_sequence,
  output logic [7:0]          batch_drop_reason,
  input  logic                batch_drop_ready,
  output logic                batch_committed,

  output logic                batch_start,
  output logic [3:0]          row_valid,
  output logic [3:0][7:0]     row_partition,
  output logic [3:0][16:0]    row_size,
  output logic                row_last,
  input  logic                row_ready,
  output logic                rows_done,
  input  logic [3:0]          offset_valid,
  input  logic [3:0][16:0]    offset,
  input  logic                bases_valid,
  input  logic                oversize,
  input  logic                base_write,
  input  logic [5:0]          base_group,
  input  logic [3:0][12:0]    base_words,

  output chunk_t [3:0]        chunk,
  input  logic                crossbar_ready,

  output logic [12:0]         work_backlog,
  output logic [5:0]          work_cost,
  output logic signed [7:0]   work_step,
  output logic [13:0]         work_section_words,
  output logic                work_waiting,

  output logic [7:0]          prefix_bytes,
  output logic [5:0]          slices,
  output logic [3:0][9:0]     lane_rows
);

  logic               restart;
  logic               granted;
  logic [11:0]        rows;
  logic [12:0]        fixed_bytes;
  logic [3:0]         null_bytes;
  logic [2:0]         variables;
  lane_cmd_t [3:0]    lane_cmd;
  logic               section_start;
  logic [5:0]         complete_before, complete_after;
  logic [1:0]         complete_slices;
  logic               groups_space;
  logic [3:0][1:0]    lane_null_busy, lane_null_next;
  logic [1:0]         null_busy;
  logic [3:0]         emit_enable;
  logic [3:0][5:0]    emit_slice;
  logic [3:0][8:0]    emit_row;
  logic [3:0]         emit_done;
  logic [3:0][14:0]   pending;
  logic [3:0]         slice_busy;
  logic [3:0]         slices_waiting;
  logic               stream_start;
  logic [1:0]         stream_column;
  logic [3:0]         stream_enable;
  logic               chunk_start;
  logic               chunk_tails;
  logic [6:0]         chunk_width;
  logic [12:0]        chunk_field_offset;
  logic [16:0]        chunk_buffer_bytes;
  logic               chunk_word_valid;
  logic [127:0]       chunk_word;
  logic [13:0]        chunk_word_index;
  logic               chunk_word_room;
  logic               chunk_idle;
  logic [3:0]         size_valid;
  logic [3:0][7:0]    size_partition;
  logic [3:0][16:0]   size_value;
  logic [3:0]         head_valid;
  row_record_t [3:0]  head;
  logic [3:0][16:0]   head_coming_end;
  logic [3:0]         head_pop;
  scatter_req_t [3:0] slice_req;
  logic [3:0]         slice_ready;
  scatter_req_t [3:0] data_req;
  logic [3:0]         data_ready;
  logic [3:0]         scatter_busy;
  logic               set_ready;
  logic               lanes_idle;
  logic               pair_valid, pair_take;
  ingress_pair_t      pair;

  assign lanes_idle = slice_busy == 4'd0;
  assign work_waiting = &slices_waiting;

  // lane null flags
  // the OR of the lanes' busy flags is registered from their next values, so
  // the parser's word stall starts at a register and not at an OR across the
  // lanes
  always_ff @(posedge clk)
    null_busy <= lane_null_next[0] | lane_null_next[1] | lane_null_next[2] | lane_null_next[3];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (null_busy == (lane_null_busy[0] | lane_null_busy[1] | lane_null_busy[2] | lane_null_busy[3]))
        else $error("front_path: null_busy differs from the OR of the lanes");
`endif

  // input slots
  // The parser's take moves only the read slot and in_ready is a register, so
  // the parser's stalls never reach the ingress fifo. A free slot is written
  // whether or not in_valid is high, to keep in_valid off the data enables.
  // Only reset clears the slots, because their pairs belong to the stream.
  ingress_pair_t input_slot [2];
  pair_checks_t  slot_checks [2];
  logic [1:0]    slot_full, full_next;
  logic          read_slot, write_slot, input_open, push, read_next;

  assign in_ready = input_open && !rst;
  assign push = in_valid && in_ready;

  always_comb begin
    read_next = rst ? 1'b0 : read_slot ^ pair_take;
    for (int s = 0; s < 2; s++)
      full_next[s] = push && write_slot == 1'(s) || slot_full[s] && !(pair_take && read_slot == 1'(s));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= '0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      input_open <= 1'b1;
    end else begin
      if (push) write_slot <= !write_slot;
      read_slot <= read_next;
      slot_full <= full_next;
      input_open <= 2'(slot_full[0]) + 2'(slot_full[1]) + 2'(push) - 2'(pair_take) < 2'd2;
    end
  end

  // pair checks
  // The parser's header, offset, partition and zero checks and the offset
  // lengths are made here from the incoming pair and kept beside it, because
  // formed behind the read slot's select they set the parser's critical path.
  // Lane 3's length runs from the last offset of the pair pushed before, which
  // in an offsets section is the word the parser took before. The partition
  // count is set by the header's first word, which is taken long before a
  // partition ID pair is pushed.
  pair_checks_t incoming_checks;
  logic [31:0]  pushed_last;
  logic [8:0]   partitions;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      incoming_checks.nonzero[k] = in_pair.data[32*k +: 32] != 32'd0;
      incoming_checks.partition_bad[k] = in_pair.data[32*k + 9 +: 23] != '0 || in_pair.data[32*k +: 9] >= partitions;
    end
    // each length shares its carry chain with the low half compare of its check
    for (int k = 0; k < 3; k++) begin
      incoming_checks.offset_bad[k] = length_bad(in_pair.data[32*(k + 1) +: 32], in_pair.data[32*k +: 32]);
      incoming_checks.length[k] = in_pair.data[32*(k + 1) +: 16] - in_pair.data[32*k +: 16];
    end
    incoming_checks.wrap_bad = length_bad(in_pair.data[31:0], pushed_last);
    incoming_checks.length[3] = in_pair.data[15:0] - pushed_last[15:0];

    // header word 0 and the low bytes of word 5
    incoming_checks.format_bad = in_pair.data[7:0] != FORMAT_PARTITION_ID;
    incoming_checks.header_bad = in_pair.data[15:8] > 8'd64 || in_pair.data[23:16] > 8'd4 ||
                                 in_pair.data[23:8] == 16'd0 || in_pair.data[31:24] != 8'd0 ||
                                 in_pair.data[63:48] == 16'd0 || in_pair.data[63:48] > 16'd2048 ||
                                 in_pair.data[79:64] == 16'd0 || in_pair.data[79:64] > 16'd256 ||
                                 in_pair.data[95:80] != 16'd0 || in_pair.data[127:96] <= 32'd8;
    for (int c = 0; c < 4; c++) incoming_checks.low_nonzero[c] = in_pair.data[8*c +: 7] != 7'd0;
    incoming_checks.count_one = in_pair.data[127:96] == 32'd1;
    incoming_checks.count_two = in_pair.data[127:96] <= 32'd2;
  end

  always_ff @(posedge clk)
    if (push) pushed_last <= in_pair.data[127:96];

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      if (input_open && write_slot == 1'(s)) begin
        input_slot[s] <= in_pair;
        slot_checks[s] <= incoming_checks;
      end

  // pair at the read slot
  // Its valid and frame flags are registered from the slots' next contents,
  // so the parser's take starts at flip-flops and not at the read slot's
  // select. The flags leave out reset in the slot select, so that the take
  // reaches each of them through one LUT. They are read only with
  // waiting_valid, which is low in the first cycle after reset.
  logic            waiting_valid, waiting_abort, waiting_first, waiting_last;
  logic [1:0][2:0] slot_flags;

  always_comb
    for (int s = 0; s < 2; s++)
      if (input_open && write_slot == 1'(s)) slot_flags[s] = {in_pair.abort, in_pair.first, in_pair.last};
      else slot_flags[s] = {input_slot[s].abort, input_slot[s].first, input_slot[s].last};

  always_ff @(posedge clk) begin
    waiting_valid <= !rst && full_next[read_next];
    {waiting_abort, waiting_first, waiting_last} <= slot_flags[read_slot ^ pair_take];
  end

  assign pair_valid = waiting_valid;
  assign pair.abort = waiting_abort;
  assign pair.first = waiting_first;
  assign pair.last = waiting_last;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (waiting_valid == slot_full[read_slot] &&
              (!waiting_valid || waiting_abort == input_slot[read_slot].abort &&
               waiting_first == input_slot[read_slot].first && waiting_last == input_slot[read_slot].last))
        else $error("front_path: registered frame flags differ from the read slot");
`endif

  // read slot copies
  // One copy of the read slot for every 16 bits of the data, credit units
  // and checks, each kept on its own process so that Yosys does not merge
  // them, to shorten the route into the lanes' commands.
  localparam int MUXED_BITS = $bits(pair_checks_t) + $bits(in_pair.units) + $bits(in_pair.data);
  localparam int READ_COPIES = (MUXED_BITS + 15) / 16;

  logic [1:0][MUXED_BITS-1:0] slot_bits;
  logic [MUXED_BITS-1:0]      read_bits;
  pair_checks_t               read_checks;

  for (genvar s = 0; s < 2; s++) begin : slot_words
    assign slot_bits[s] = {slot_checks[s], input_slot[s].units, input_slot[s].data};
  end

  for (genvar c = 0; c < READ_COPIES; c++) begin : read_copies
    localparam int LOW = 16 * c;
    localparam int WIDTH = MUXED_BITS - LOW < 16 ? MUXED_BITS - LOW : 16;
    logic copy;

    (* keep *) always_ff @(posedge clk)
      if (rst) copy <= 1'b0;
      else if (pair_take) copy <= !copy;

    assign read_bits[LOW +: WIDTH] = copy ? slot_bits[1][LOW +: WIDTH] : slot_bits[0][LOW +: WIDTH];

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst) assert (copy == read_slot) else $error("front_path: read slot copy %0d differs", c);
`endif
  end

  assign {read_checks, pair.units, pair.data} = read_bits;

  assign set_ready = &data_ready;

  batch_parser parser (
    .clk, .rst,
    .in_valid(pair_valid), .in_pair(pair), .in_checks(read_checks), .in_ready(pair_take), .partitions,
    .batch_begin, .batch_begin_sequence, .batch_grant, .batch_end,
    .batch_drop, .batch_drop_sequence, .batch_drop_reason, .batch_drop_ready, .granted, .batch_committed,
    .cursor_batch_start(batch_start), .cursor_rows_done(rows_done), .bases_valid, .oversize,
    .restart, .rows, .prefix_bytes, .slices, .lane_rows, .fixed_bytes, .null_bytes, .variables,
    .lane_cmd, .section_start, .complete_before, .complete_after, .complete_slices, .groups_space, .null_busy,
    .emit_enable, .emit_slice, .emit_row, .emit_done, .pending, .lanes_idle,
    .stream_start, .stream_column, .stream_enable,
    .chunk_start, .chunk_tails, .chunk_width, .chunk_field_offset, .chunk_buffer_bytes,
    .chunk_word_valid, .chunk_word, .chunk_word_index, .chunk_word_room, .chunk_idle, .scatter_busy(|scatter_busy),
    .work_backlog, .work_cost, .work_step, .work_section_words);

  for (genvar i = 0; i < 4; i++) begin : lanes
    meta_lane lane (
      .clk, .rst, .restart,
      .prefix_bytes, .slices, .rows(lane_rows[i]), .fixed_bytes, .null_bytes, .variables,
      .cmd(lane_cmd[i]), .section_start, .complete_before, .complete_after, .complete_slices,
      .null_busy(lane_null_busy[i]), .null_busy_next(lane_null_next[i]),
      .size_valid(size_valid[i]), .size_partition(size_partition[i]), .size_value(size_value[i]),
      .relative_valid(offset_valid[i]), .relative_value(offset[i]),
      .emit_enable(emit_enable[i]), .emit_slice(emit_slice[i]), .emit_row(emit_row[i]), .emit_done(emit_done[i]),
      .slice_req(slice_req[i]), .slice_ready(slice_ready[i]), .pending(pending[i]),
      .slice_busy(slice_busy[i]), .slices_waiting(slices_waiting[i]),
      .stream_start, .stream_column, .stream_enable(stream_enable[i]),
      .head_valid(head_valid[i]), .head(head[i]), .head_coming_end(head_coming_end[i]),
      .head_pop(head_pop[i]));

    scatter_lane scatter (
      .clk, .rst, .restart, .granted,
      .data_req(data_req[i]), .set_ready, .data_ready(data_ready[i]),
      .slice_req(slice_req[i]), .slice_ready(slice_ready[i]),
      .base_write, .base_group, .base_words,
      .chunk(chunk[i]), .crossbar_ready, .busy(scatter_busy[i]));
  end

  front_groups groups (
    .clk, .rst, .restart, .rows,
    .size_valid, .size_partition, .size_value, .space(groups_space),
    .row_valid, .row_partition, .row_size, .row_last, .row_ready, .rows_done);

  front_chunker chunker (
    .clk, .rst, .restart, .start(chunk_start),
    .tails(chunk_tails), .rows, .width(chunk_width), .field_offset(chunk_field_offset),
    .buffer_bytes(chunk_buffer_bytes),
    .word_valid(chunk_word_valid), .word_in(chunk_word), .word_index_in(chunk_word_index),
    .word_room(chunk_word_room), .idle(chunk_idle),
    .head_valid, .head, .head_coming_end, .head_pop,
    .request(data_req), .request_ready(data_ready));

`ifndef SYNTHESIS
  // no bases show between a batch_start and the batch's rows_done
  logic rows_awaited;

  always_ff @(posedge clk) begin
    if (rst) rows_awaited <= 1'b0;
    else if (batch_start) rows_awaited <= 1'b1;
    else if (rows_done) rows_awaited <= 1'b0;
  end

  always_ff @(posedge clk)
    if (!rst)
      assert (!(rows_awaited && bases_valid))
        else $error("front_path: bases_valid high before the rows_done of the batch started last");

  // every chunk of a batch has reached the crossbar by its batch_end
  logic ended;

  always_ff @(posedge clk) begin
    if (rst || restart) ended <= 1'b0;
    else if (batch_end) ended <= 1'b1;
  end

  always_ff @(posedge clk)
    if (!rst && !restart)
      assert (!(ended && (!lanes_idle || (|scatter_busy) ||
                         data_req[0].valid || data_req[1].valid || data_req[2].valid || data_req[3].valid)))
        else $error("front_path: a chunk of the batch is still in the front end after its batch_end");
`endif

endmodule
