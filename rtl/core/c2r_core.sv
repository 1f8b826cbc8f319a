module c2r_core
  import c2r_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // ingress fifo, read side
  input  logic          in_valid,
  input  ingress_pair_t in_pair,
  output logic          in_ready,
  input  logic          in_flushing,
  output logic          pair_taken,
  output logic [1:0]    pair_taken_units,

  // egress fifo, write side
  output logic [1:0]    egress_write,
  output egress_word_t  egress_word [2],
  input  logic          egress_almost_full,
  input  logic          egress_credit,
  input  logic          egress_flushing,
  output logic          egress_flush,

  // tx side, already in core_clk
  input  logic          notice_sent,
  input  logic [15:0]   notice_sent_sequence,
  input  logic          tx_trained,
  input  logic          egress_enable,

  // batch number the receiver expects after an rx reset
  output logic [15:0]   next_batch,

  // work gate for the ingress credit
  output logic [12:0]   work_backlog,
  output logic [5:0]    work_cost,
  output logic signed [7:0] work_step,
  output logic [13:0]   work_section_words,
  output logic [15:0]   batch_words_left,
  output logic          work_waiting,

  // status
  output logic          batch_event,
  output logic [7:0]    batch_kind,
  output logic [7:0]    batch_reason,
  output logic [15:0]   batch_sequence,
  output logic [11:0]   batch_rows,
  output logic [1:0]    egress_words,
  output logic [BANKS-1:0] corrected,
  output logic [BANKS-1:0] uncorrectable,
  output logic [BANKS-1:0] error_half,
  output logic [8:0]       error_word [BANKS],
  output logic          egress_uncorrectable,
  output logic [7:0]    egress_partition,
  output logic          egress_half,
  output logic [12:0]   egress_word_address
);

  // reset copies
  // The core reset reaches every unit through a flip-flop of its own, placed
  // beside it, so the route from the reset generator feeds no logic. Every
  // copy releases one cycle after the core reset, as do the copies of the
  // units outside the core.
  logic front_rst, cursor_rst, staging_rst, control_rst, watermark_rst, egress_rst, local_rst;

  reset_tree #(.COPIES(7)) reset_branches (
    .clk,
    .rst,
    .copies ({front_rst, cursor_rst, staging_rst, control_rst, watermark_rst, egress_rst, local_rst})
  );

  // batch path
  logic             front_valid, front_ready, link_marker;
  ingress_pair_t    front_pair;
  logic [15:0]      reading_sequence;
  logic             batch_begin, batch_grant, batch_half;
  logic [15:0]      batch_begin_sequence;
  logic             batch_end, batch_drop, batch_drop_ready, batch_committed;
  logic [15:0]      batch_drop_sequence;
  logic [7:0]       batch_drop_reason;
  logic [7:0]       prefix_bytes;
  logic [5:0]       slices;
  logic [3:0][9:0]  lane_rows;

  logic             cursor_start;
  logic [3:0]       front_row_valid, row_valid;
  logic [3:0][7:0]  row_partition;
  logic [3:0][16:0] row_size;
  logic             engine_row_ready, row_ready, row_last;
  logic             rows_done;
  logic [3:0]       offset_valid;
  logic [3:0][16:0] offset;
  logic             bases_valid, oversize;
  logic             base_write;
  logic [5:0]       base_group;
  logic [3:0][12:0] base_words;

  chunk_t [3:0]     lane_chunk;
  chunk_t           chunk [LANES];
  logic             crossbar_ready, crossbar_idle;
  logic [12:0]      front_backlog;

  front_path front (
    .clk,
    .rst (front_rst),
    .in_valid           (front_valid),
    .in_pair            (front_pair),
    .in_ready           (front_ready),
    .batch_begin,
    .batch_begin_sequence,
    .batch_grant,
    .batch_end,
    .batch_drop,
    .batch_drop_sequence,
    .batch_drop_reason,
    .batch_drop_ready,
    .batch_committed,
    .batch_start        (cursor_start),
    .row_valid          (front_row_valid),
    .row_partition,
    .row_size,
    .row_last,
    .row_ready,
    .rows_done,
    .offset_valid,
    .offset,
    .bases_valid,
    .oversize,
    .base_write,
    .base_group,
    .base_words,
    .chunk              (lane_chunk),
    .crossbar_ready,
    .work_backlog       (front_backlog),
    .work_cost,
    .work_step,
    .work_section_words,
    .work_waiting,
    .prefix_bytes,
    .slices,
    .lane_rows
  );

  // a batch whose every row is its prefix writes nothing but slices, so the
  // egress can follow it before its seal
  logic sizes_mixed, batch_followable;

  always_ff @(posedge clk)
    if (local_rst || cursor_start) sizes_mixed <= 1'b0;
    else
      for (int lane = 0; lane < LANES; lane++)
        if (row_valid[lane] && row_ready && row_size[lane] != 17'(prefix_bytes)) sizes_mixed <= 1'b1;

  assign batch_followable = batch_committed && !sizes_mixed && slices != '0;

  // work gate backlog
  // Slices completed before the batch's bases can only be written after its
  // last word, so holding back credit never shortens them, and counting them
  // kept the unit with the last offsets out for good. Until the bases arrive
  // the gate sees only the backlog carried in from the previous batch, less a
  // slice a cycle, the most a lane writes.
  logic [12:0] carried_backlog;
  logic        bases_pending;

  always_ff @(posedge clk)
    if (local_rst) begin
      bases_pending   <= 1'b0;
      carried_backlog <= '0;
    end else if (cursor_start) begin
      bases_pending   <= 1'b1;
      carried_backlog <= front_backlog;
    end else begin
      if (bases_valid) bases_pending <= 1'b0;
      if (carried_backlog != '0) carried_backlog <= carried_backlog - 13'd1;
    end

  assign work_backlog = bases_pending && carried_backlog < front_backlog ? carried_backlog : front_backlog;

  // The batch after the last one the parser ended or dropped. A batch still
  // being read counts as ended, because an rx reset that loads this number
  // also drops that batch with a link marker.
  logic [15:0] begun_sequence, settled_next;
  logic        words_left_any;

  always_ff @(posedge clk)
    if (local_rst) begin
      begun_sequence <= '0;
      settled_next   <= '0;
    end else begin
      if (batch_begin) begun_sequence <= batch_begin_sequence;
      if (batch_drop && batch_drop_ready) settled_next <= batch_drop_sequence + 1'b1;
      else if (batch_end)                 settled_next <= begun_sequence + 1'b1;
    end

  // next_batch is registered in c2r_top for the receiver crossing, so its
  // choice is made from words_left_any, which is formed from registers
  // without the count's subtraction
  assign next_batch = words_left_any ? reading_sequence + 16'd1 : settled_next;

  // A flush of the ingress fifo loses the rest of the batch being read, so a
  // marker with reason link is put ahead of the fifo for it. The link's own
  // rules would only drop it later, with reason frame.
  logic          flushing_seen, taken;

  always_comb begin
    front_pair = in_pair;
    if (link_marker) begin
      front_pair        = '0;
      front_pair.abort  = 1'b1;
      front_pair.data[23:0] = {REASON_LINK, reading_sequence};
    end
  end

  assign front_valid = in_valid || link_marker;
  assign in_ready    = front_ready && !link_marker;
  assign taken       = front_valid && front_ready;

  always_ff @(posedge clk)
    if (local_rst) begin
      link_marker   <= 1'b0;
      flushing_seen <= 1'b0;
    end else begin
      flushing_seen <= in_flushing;
      if (in_flushing && !flushing_seen && words_left_any) link_marker <= 1'b1;
      else if (front_ready)                                        link_marker <= 1'b0;
    end

  // take of the parser, registered once
  // The parser's take arrives late in the cycle, so only this register and
  // link_marker see it. The words left, the credit's freed units and the
  // traffic counter follow from the registered take.
  logic        reset_held, taken_held, drop_held;
  logic        taken_first, taken_abort, taken_long, taken_several;
  logic [15:0] taken_length;
  logic [1:0]  taken_units;

  // A drop clears the words left only when it names their batch, because the
  // next batch's first pair can reach the front's input slots before the
  // parser drops the one ahead of it.
  always_ff @(posedge clk) begin
    reset_held   <= local_rst;
    taken_held   <= taken;
    drop_held    <= batch_drop && batch_drop_ready && batch_drop_sequence == reading_sequence;
    taken_first  <= front_pair.first;
    taken_abort  <= front_pair.abort;
    taken_long   <= front_pair.data[127:112] != '0;
    taken_length <= front_pair.data[111:96];
    taken_several <= front_pair.data[111:96] != 16'd1;
    taken_units  <= in_pair.units;
  end

  // batch pairs taken in the previous cycle, markers left out
  assign pair_taken       = !reset_held && taken_held && !taken_abort;
  assign pair_taken_units = taken_units;

  // words of the batch being read, from the length in its first header word
  // The register holds the count of the previous cycle and the output applies
  // that cycle's registered take, which gives the same value in the same
  // cycle as a count updated directly by the take.
  logic [15:0] words_left_held;

  always_comb
    if (reset_held)
      batch_words_left = '0;
    else if (taken_held && !taken_abort && taken_first)
      batch_words_left = taken_long ? 16'hFFFF : taken_length - 16'd1;
    else if (taken_held && taken_abort || drop_held)
      batch_words_left = '0;
    else if (taken_held && words_left_held != '0)
      batch_words_left = words_left_held - 16'd1;
    else
      batch_words_left = words_left_held;

  always_ff @(posedge clk) words_left_held <= batch_words_left;

  // whether batch_words_left is not zero, from registers: a first pair leaves
  // length - 1 words, which is zero only for a length of 1, and a take leaves
  // held - 1, which is zero only for a count of 1
  logic held_any, held_several;

  always_ff @(posedge clk) held_several <= batch_words_left > 16'd1;
  assign held_any = words_left_held != '0;

  always_comb
    if (reset_held)
      words_left_any = 1'b0;
    else if (taken_held && !taken_abort && taken_first)
      words_left_any = taken_long || taken_several;
    else if (taken_held && taken_abort || drop_held)
      words_left_any = 1'b0;
    else if (taken_held && held_any)
      words_left_any = held_several;
    else
      words_left_any = held_any;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset_held)
      assert (words_left_any == (batch_words_left != '0))
        else $error("c2r_core: words_left_any differs from the words left");
`endif

  always_ff @(posedge clk)
    if (taken && !front_pair.abort && front_pair.first) reading_sequence <= front_pair.data[47:32];

  // the front hands its chunks over as a packed array, the crossbar takes an unpacked one
  always_comb
    for (int lane = 0; lane < LANES; lane++) chunk[lane] = lane_chunk[lane];

  // cursors and block bases
  logic                    filling, filling_half;
  logic [3:0]              block_valid;
  logic [3:0][7:0]         block_partition;
  block_entry_t [3:0]      block_entry;

  cursor_engine cursors (
    .core_clk        (clk),
    .rst (cursor_rst),
    .batch_start     (cursor_start),
    .row_valid,
    .row_partition,
    .row_size,
    .row_last,
    .row_ready       (engine_row_ready),
    .rows_done,
    .offset_valid,
    .offset,
    .block_valid,
    .block_partition,
    .block_entry,
    .bases_valid,
    .oversize,
    .base_write,
    .base_group,
    .base_words
  );

  // Block table queues
  //
  // The cursor engine writes four block table entries a cycle, one for each
  // lane, and the egress builder's table has a bank for each lane. Every
  // entry of a readout is queued, empty ones too, one queue of 64 for each
  // lane, and each queue writes its own bank of the filling half's table.
  //
  // The first row group of a batch waits until every queue is empty and no
  // entry is on the lanes, so the queues hold the entries of one readout at a
  // time, never more than 64 on a lane, and the next batch's entries are
  // written only once the previous batch's have left. The queues carry the
  // epoch of that readout's batch. Their entries are offered only while that
  // batch fills, wait while it is the batch the parser reads, since a batch
  // that waits for a half can have its bases before its grant, and are
  // discarded at once when it is neither (a dropped batch).
  //
  // Batch control sees the filling batch's own bases, not the cursor engine's
  // level, which the next batch_start clears, and sees them only once none of
  // the batch's entries is left in a queue, because the egress may start on
  // the table as soon as the half is sealed.
  localparam int EPOCH_BITS = 4;
  typedef logic [EPOCH_BITS-1:0] epoch_t;

  typedef struct packed {
    logic [7:0]   partition;
    block_entry_t entry;
  } table_item_t;

  epoch_t                start_epoch, readout_epoch, filling_epoch;
  epoch_t                readout_epoch_next, filling_epoch_next;
  logic                  epoch_match, epoch_match_next;
  logic                  bases_last, bases_known, bases_oversize;
  logic                  filling_bases, filling_oversize;
  logic                  bases_known_next, filling_bases_next, bases_oversize_next;
  logic                  queue_own, queue_stale;

  logic [3:0][6:0]       queue_tail, queue_head, queue_next, queue_visible;
  logic [3:0][6:0]       queue_after, queue_head_next;
  logic [3:0][5:0]       queue_address;
  logic [3:0]            queue_filled, queue_go, queue_push;
  table_item_t [3:0]     queue_out;
  logic [LANES-1:0]      table_write;
  logic [7:0]            table_partition [LANES];
  block_entry_t          table_entry [LANES];
  logic                  queues_empty;
  logic                  control_bases_valid, control_oversize, bases_written;

  // Epochs count the batch_start pulses. A batch's rows_done follows its
  // batch_start and comes before the next one, and its readout writes its
  // entries after its rows_done, so the epoch taken at rows_done names the
  // batch of the queued entries. A grant comes with its batch's batch_start or
  // while the parser still reads that batch.
  //
  // A readout's bases are known from the rise of bases_valid until the next
  // rows_done or batch_start. The filling batch keeps its own flag and
  // oversize bit, because the next batch's batch_start can come while the
  // filling batch's entries are still queued.
  always_comb begin
    readout_epoch_next = rows_done ? start_epoch : readout_epoch;
    filling_epoch_next = filling_epoch;
    if (batch_begin && batch_grant) filling_epoch_next = cursor_start ? start_epoch + 1'b1 : start_epoch;
    epoch_match_next = readout_epoch_next == filling_epoch_next;

    bases_known_next    = !(rows_done || cursor_start) && (bases_known || bases_valid && !bases_last);
    filling_bases_next  = !(batch_begin && batch_grant) && (filling_bases || queue_own && bases_known);
    bases_oversize_next = bases_valid && !bases_last ? oversize : bases_oversize;
  end

  always_ff @(posedge clk)
    if (local_rst) begin
      start_epoch   <= '0;
      readout_epoch <= '0;
      filling_epoch <= '0;
      epoch_match   <= 1'b1;
      bases_last    <= 1'b0;
      bases_known   <= 1'b0;
      filling_bases <= 1'b0;
    end else begin
      bases_last <= bases_valid;
      if (cursor_start) start_epoch <= start_epoch + 1'b1;
      filling_epoch <= filling_epoch_next;
      readout_epoch <= readout_epoch_next;
      epoch_match   <= epoch_match_next;

      bases_known   <= bases_known_next;
      filling_bases <= filling_bases_next;
    end

  always_ff @(posedge clk) begin
    bases_oversize <= bases_oversize_next;
    if (!filling_bases) filling_oversize <= bases_oversize;
  end

  assign queue_own   = filling && epoch_match;
  assign queue_stale = !queue_own && readout_epoch != start_epoch;

  // An entry is offered a cycle after its write. The block RAM then never
  // reads an address in the cycle it is written and needs no bypass. Each
  // queue reads its next head every cycle, selected between the head and
  // the entry after it, both held in flip-flops with the not-empty flag, so
  // only filling and the pick lie before the address.
  for (genvar lane = 0; lane < LANES; lane++) begin : table_queues
    (* no_rw_check *) table_item_t queue [64];

    assign queue_push[lane] = block_valid[lane];

    always_ff @(posedge clk) begin
      if (queue_push[lane]) queue[queue_tail[lane][5:0]] <= {block_partition[lane], block_entry[lane]};
      queue_out[lane] <= queue[queue_address[lane]];
    end
  end

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      queue_go[lane]        = queue_own && queue_filled[lane];
      queue_next[lane]      = queue_go[lane] ? queue_after[lane] : queue_head[lane];
      queue_address[lane]   = queue_next[lane][5:0];
      queue_head_next[lane] = queue_stale ? queue_tail[lane] : queue_next[lane];
    end

  always_ff @(posedge clk)
    if (local_rst) begin
      queue_tail    <= '0;
      queue_visible <= '0;
      queue_head    <= '0;
      queue_after   <= {LANES{7'd1}};
      queue_filled  <= '0;
      table_write   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (queue_push[lane]) queue_tail[lane] <= queue_tail[lane] + 1'b1;
        queue_after[lane]  <= queue_head_next[lane] + 7'd1;
        queue_filled[lane] <= queue_head_next[lane] != queue_tail[lane];
      end
      queue_visible <= queue_tail;
      queue_head    <= queue_head_next;
      table_write   <= queue_go;
    end

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      if (queue_go[lane]) begin
        table_partition[lane] <= queue_out[lane].partition;
        table_entry[lane]     <= queue_out[lane].entry;
      end

  // The filling batch's entries have all left once the queues are empty or
  // hold a later readout, which starts only on empty queues. The compare of
  // the heads with the tails is registered from their next values, because
  // batch control's record update follows control_bases_valid.
  logic heads_at_tails;

  always_ff @(posedge clk)
    if (local_rst) heads_at_tails <= 1'b1;
    else begin
      logic [3:0][6:0] tail_next;
      for (int lane = 0; lane < LANES; lane++)
        tail_next[lane] = queue_tail[lane] + 7'(queue_push[lane]);
      heads_at_tails <= queue_head_next == tail_next;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!local_rst)
      assert (heads_at_tails == (queue_head == queue_tail))
        else $error("c2r_core: registered queue compare differs from the heads and tails");
`endif

  assign queues_empty = heads_at_tails && block_valid == '0;

  // bases for batch control
  // Both are registered from next values, to avoid a trip from filling out
  // to the queues and back into batch control in one cycle. Without a table
  // write the heads are at the tails in the next cycle only if nothing is
  // pushed, because a head never passes its tail. This keeps the wide
  // compare of the next heads off the path.
  always_ff @(posedge clk) begin
    bases_written    <= !local_rst && queue_go == '0 &&
                        (filling_bases_next || epoch_match_next && bases_known_next) &&
                        (!epoch_match_next || queue_push == '0 && (queue_stale || heads_at_tails));
    control_oversize <= filling_bases_next && !local_rst ?
                        (filling_bases ? filling_oversize : bases_oversize) : bases_oversize_next;
  end

  assign control_bases_valid = filling && bases_written;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!local_rst) begin
      assert (control_bases_valid == (filling && (filling_bases || queue_own && bases_known) &&
                                      (heads_at_tails || readout_epoch != filling_epoch) && table_write == '0))
        else $error("c2r_core: registered control_bases_valid differs from the queues and bases");
      assert (control_oversize == (filling_bases ? filling_oversize : bases_oversize))
        else $error("c2r_core: registered control_oversize differs from the held oversize bits");
    end
`endif

  // The first row group of a batch waits for empty queues.
  logic rows_taken, rows_open;

  always_ff @(posedge clk)
    if (local_rst || cursor_start)                                rows_taken <= 1'b0;
    else if (engine_row_ready && front_row_valid[0] && rows_open) rows_taken <= 1'b1;

  assign rows_open = rows_taken || queues_empty;
  assign row_valid = front_row_valid & {LANES{rows_open}};
  assign row_ready = engine_row_ready && rows_open;

`ifndef SYNTHESIS
  // a readout starts on empty queues, no queue overflows, and the held flags follow the pointers
  always_ff @(posedge clk)
    if (!local_rst) begin
      assert (epoch_match == (readout_epoch == filling_epoch))
        else $error("c2r_core: held epoch match differs from the epochs");
      for (int lane = 0; lane < LANES; lane++) begin
        assert (queue_filled[lane] == (queue_head[lane] != queue_visible[lane]))
          else $error("c2r_core: held not-empty flag of queue %0d differs from its pointers", lane);
        assert (queue_after[lane] == queue_head[lane] + 7'd1)
          else $error("c2r_core: held next head of queue %0d differs from its head", lane);
      end
      assert (!(rows_done && !queues_empty))
        else $error("c2r_core: rows_done with block table entries queued");
      for (int lane = 0; lane < LANES; lane++)
        assert (!(queue_push[lane] && queue_tail[lane] - queue_head[lane] == 7'd64))
          else $error("c2r_core: block table queue %0d overflows", lane);
    end
`endif

  // staging
  bank_read_t       bank_read [BANKS];
  bank_data_t       bank_data [BANKS];
  logic             sweep_start, sweep_half;
  logic [8:0]       sweep_top;
  logic [BANKS-1:0] sweep_busy;
  logic             crossbar_hold, set_done;
  logic [BANKS-1:0] read_error, read_error_uncorrectable, read_error_half;
  logic [8:0]       read_error_word [BANKS];

  staging_memory staging (
    .clk,
    .rst (staging_rst),
    .fill_half      (filling_half),
    .chunk,
    .crossbar_ready,
    .crossbar_idle,
    .crossbar_hold,
    .set_done,
    .bank_read,
    .bank_data,
    .sweep_start,
    .sweep_half,
    .sweep_top,
    .sweep_busy,
    .read_error,
    .read_error_uncorrectable,
    .read_error_half,
    .read_error_word
  );

  // every chunk taken goes to fill_half
  // Batch control sees the take a cycle later, with the half of the take,
  // because the crossbar's ready and the lanes' valid both arrive late.
  logic chunk_taken, chunk_taken_held, chunk_taken_half;

  always_comb begin
    chunk_taken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) chunk_taken |= crossbar_ready && chunk[lane].valid;
  end

  always_ff @(posedge clk) begin
    chunk_taken_held <= !local_rst && chunk_taken;
    chunk_taken_half <= filling_half;
  end

  // highest bank word reached by each take
  // A lane ranks by the 128-byte group of its first byte (a bank word) and
  // then by whether its last byte crosses into the next group. The highest
  // rank also reaches the highest word, so one increment after the reduction
  // serves all four lanes.
  typedef struct packed {
    logic [8:0] group;
    logic       crosses;
  } reach_t;

  reach_t [LANES-1:0] reach_lane;
  reach_t [1:0]       reach_pair;
  reach_t             reach_take;
  logic [3:0]         reach_valid, reach_half;
  logic [8:0]         chunk_reach_word;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      reach_lane[lane].group   <= chunk[lane].valid ? chunk[lane].address[15:7] : '0;
      reach_lane[lane].crosses <= chunk[lane].valid && &chunk[lane].address[6:2] &&
                                  3'(chunk[lane].address[1:0]) + chunk[lane].length > 3'd4;
    end

    for (int pair = 0; pair < 2; pair++)
      reach_pair[pair] <= reach_lane[2*pair] > reach_lane[2*pair + 1] ? reach_lane[2*pair] : reach_lane[2*pair + 1];
    reach_take <= reach_pair[0] > reach_pair[1] ? reach_pair[0] : reach_pair[1];
    chunk_reach_word <= reach_take.group + 9'(reach_take.crosses);

    if (local_rst) reach_valid <= '0;
    else reach_valid <= {reach_valid[2:0], chunk_taken};
    reach_half <= {reach_half[2:0], filling_half};
  end

`ifndef SYNTHESIS
  // A sweep reads the top of its half once, so no take for that half may
  // still be on its way to batch control, and the top must cover every word
  // written in the half.
  logic [1:0] reach_busy;

  always_ff @(posedge clk)
    for (int half = 0; half < 2; half++) begin
      reach_busy[half] <= chunk_taken && filling_half == half[0];
      for (int stage = 0; stage < 4; stage++)
        if (reach_valid[stage] && reach_half[stage] == half[0]) reach_busy[half] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (!local_rst && sweep_start)
      assert (!reach_busy[sweep_half])
        else $error("c2r_core: sweep of half %0d started with a take for it still on its way", sweep_half);

  // The watermark clears a cycle after the grant, so the builder must not
  // take the new batch as a followed half in that cycle.
  always_ff @(posedge clk)
    if (!local_rst && landed.restart)
      assert (!(job_valid && job_ready && job_drain && filling && job_half == filling_half))
        else $error("c2r_core: followed half taken before the watermark cleared");

  // followed reads against the released rows
  // A word read from a filling half is cleared, so the slices that land in it
  // later are lost. Each followed read must lie below the end of a released
  // row of the builder's own block, or in its last word once the row that
  // ends at its last byte is released, or come once every row is released.
  // The ends are kept here from the watermark's releases, apart from its bound.
  logic [16:0] released_ends [2048];
  int          released_count;
  logic        released_half;

  always_ff @(posedge clk) begin
    if (!local_rst && egress.block_go) begin
      int          top_word;
      logic [16:0] reach;
      logic [16:0] last_byte;
      top_word = int'(egress.block_word) + int'(egress.second_read);
      last_byte = 17'({egress.block.entry.start_word, 3'b000}) + egress.block.entry.bytes;
      reach    = '0;
      for (int k = 0; k < released_count; k++)
        if (released_ends[k] <= {egress.block_end, 3'b000} && released_ends[k] > reach) reach = released_ends[k];
      assert (egress.following || !(filling && egress.active_half == filling_half))
        else $error("c2r_core: word %0d of filling half %0d read without following it", top_word, filling_half);
      assert (!egress.following || egress.active_half == released_half)
        else $error("c2r_core: followed read of half %0d while the releases are of half %0d",
                    egress.active_half, released_half);
      assert (!egress.following || landed.rows_landed || 8 * (top_word + 1) <= int'(reach) ||
              reach == last_byte && 8 * top_word < int'(last_byte))
        else $error("c2r_core: followed word %0d read with the released rows of its block ending at byte %0d",
                    top_word, reach);
    end

    if (local_rst || landed.restart) released_count <= 0;
    else begin
      int slot;
      slot = released_count;
      for (int lane = 0; lane < LANES; lane++)
        if (landed.released[lane] && slot < 2048) begin
          released_ends[slot] <= landed.released_end[lane];
          slot++;
        end
      released_count <= slot;
    end
    if (!local_rst && batch_begin && batch_grant) released_half <= batch_half;
  end

  // Batch control counts each sweep instead of reading the banks' busy
  // flags, so every bank must be in its last sweep cycle when the count ends.
  logic sweep_ended;

  always_ff @(posedge clk) begin
    sweep_ended <= !local_rst && control.sweep_active && control.sweep_ending;
    if (!local_rst && control.sweep_active && control.sweep_ending)
      assert (sweep_busy == '1)
        else $error("c2r_core: sweep count ends with banks %b not sweeping", ~sweep_busy);
    if (!local_rst && sweep_ended)
      assert (sweep_busy == '0)
        else $error("c2r_core: banks %b still sweeping after the sweep count ended", sweep_busy);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : sweep_check
    always_ff @(posedge clk)
      if (!local_rst && sweep_start)
        assert (staging.bank[bank].staging_bank.highest_written(sweep_half) <= int'(sweep_top))
          else $error("c2r_core: sweep of half %0d stops at word %0d, bank %0d holds a byte written in word %0d",
                      sweep_half, sweep_top, bank, staging.bank[bank].staging_bank.highest_written(sweep_half));
  end

  // A dropped or aborted half that no write reached is freed without a sweep,
  // and a swept one is cleared only up to its top, so every half must come to
  // its grant with no byte written since the last sweep or clear of its word.
  for (genvar bank = 0; bank < BANKS; bank++) begin : grant_check
    always_ff @(posedge clk)
      if (!local_rst && batch_begin && batch_grant)
        assert (staging.bank[bank].staging_bank.words_written(batch_half) == 0)
          else $error("c2r_core: half %0d granted with %0d words of bank %0d written since their last sweep or clear",
                      batch_half, staging.bank[bank].staging_bank.words_written(batch_half), bank);
  end
`endif

  always_comb
    for (int bank = 0; bank < BANKS; bank++) begin
      corrected[bank]     = read_error[bank] && !read_error_uncorrectable[bank];
      uncorrectable[bank] = read_error[bank] && read_error_uncorrectable[bank];
      error_half[bank]    = read_error_half[bank];
      error_word[bank]    = read_error_word[bank];
    end

  // Batch control lets the egress go after a flush once it has seen the host
  // untrained and trained again. The host's flag survives a core reset, in
  // which neither link retrains, so it is shown low until the flush of the
  // reset has ended.
  logic reset_flush, control_trained;

  always_ff @(posedge clk)
    if (local_rst)             reset_flush <= 1'b1;
    else if (!egress_flushing) reset_flush <= 1'b0;

  assign control_trained = tx_trained && !reset_flush;

  // half ownership and notices
  logic        job_valid, job_drain, job_half, job_ready, job_done;
  logic [15:0] job_sequence;
  logic [7:0]  job_kind, job_reason;
  logic [11:0] job_rows;
  logic        egress_read_idle, egress_hold;
  logic        tx_flush_ack, confirm_mismatch;
  logic [1:0]  halves_free;

  batch_control control (
    .clk,
    .rst (control_rst),
    .batch_begin,
    .batch_begin_sequence,
    .batch_grant,
    .batch_half,
    .batch_end,
    .batch_drop,
    .batch_drop_sequence,
    .batch_drop_reason,
    .batch_drop_ready,
    .bases_valid          (control_bases_valid),
    .oversize             (control_oversize),
    .batch_followable,
    .crossbar_idle,
    .chunk_taken          (chunk_taken_held),
    .chunk_taken_half,
    .chunk_reach          (reach_valid[3]),
    .chunk_reach_half     (reach_half[3]),
    .chunk_reach_word,
    .sweep_start,
    .sweep_half,
    .sweep_top,
    .filling,
    .filling_half,
    .job_valid,
    .job_drain,
    .job_half,
    .job_sequence,
    .job_kind,
    .job_reason,
    .job_ready,
    .job_done,
    .job_rows,
    .egress_read_idle,
    .egress_hold,
    .notice_sent,
    .notice_sent_sequence,
    .tx_flush             (egress_flushing),
    .tx_flush_ack,
    .tx_trained           (control_trained),
    .egress_enable,
    .event_valid          (batch_event),
    .event_kind           (batch_kind),
    .event_reason         (batch_reason),
    .event_sequence       (batch_sequence),
    .event_rows           (batch_rows),
    .confirm_mismatch,
    .halves_free
  );

  // egress
  logic [1:0]  uncorrectable_read;
  logic [7:0]  uncorrectable_partition [2];
  logic [12:0] uncorrectable_word [2];
  logic        uncorrectable_half, read_fault;
  logic [16:0] watermark, block_end_bytes;
  logic        rows_landed;

  // sets wait in the crossbar's write queues, up to 17 from take to set_done
  write_watermark #(.QUEUE_DEPTH(32), .SET_DEPTH(32)) landed (
    .clk,
    .rst (watermark_rst),
    .start           (batch_begin && batch_grant),
    .slices,
    .lane_rows,
    .chunk,
    .crossbar_ready,
    .set_done,
    .block_end_bytes,
    .watermark,
    .rows_landed
  );

  // A half's block table is cleared a cycle after a batch is granted into it.
  // Its first entry is written a cycle after that at the earliest.
  logic table_clear, table_clear_half;

  always_ff @(posedge clk) begin
    table_clear      <= !local_rst && batch_begin && batch_grant;
    table_clear_half <= batch_half;
  end

  egress_builder egress (
    .clk,
    .rst (egress_rst),
    .table_write,
    .table_partition,
    .table_entry,
    .table_enable      (filling),
    .table_half        (filling_half),
    .table_clear,
    .table_clear_half,
    .job_valid,
    .job_drain,
    .job_half,
    .job_sequence,
    .job_kind,
    .job_reason,
    .job_ready,
    .job_done,
    .job_rows,
    .hold              (egress_hold),
    .tx_flush          (egress_flushing),
    .read_idle         (egress_read_idle),
    .watermark,
    .rows_landed,
    .block_end_bytes,
    .crossbar_hold,
    .bank_read,
    .bank_data,
    .fifo_write        (egress_write),
    .fifo_word         (egress_word),
    .fifo_almost_full  (egress_almost_full || !egress_credit),
    .data_words_written (egress_words),
    .uncorrectable     (uncorrectable_read),
    .uncorrectable_partition,
    .uncorrectable_word,
    .uncorrectable_half,
    .read_fault
  );

  assign egress_uncorrectable = |uncorrectable_read;
  assign egress_partition     = uncorrectable_read[0] ? uncorrectable_partition[0] : uncorrectable_partition[1];
  assign egress_word_address  = uncorrectable_read[0] ? uncorrectable_word[0] : uncorrectable_word[1];
  assign egress_half          = uncorrectable_half;

  // The fifo stays in its flush until batch control has turned the records
  // back, so one handshake covers both sides and the records.
  assign egress_flush = egress_flushing && !tx_flush_ack;

  logic unused;
  assign unused = ^{confirm_mismatch, halves_free, read_fault};

endmodule
