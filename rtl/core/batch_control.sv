module batch_control
  import c2r_pkg::*;
#(
  parameter int RECORDS       = 8,
  parameter int SETTLE_CYCLES = 4
)(
  input  logic        clk,
  input  logic        rst,

  input  logic        batch_begin,
  input  logic [15:0] batch_begin_sequence,
  output logic        batch_grant,
  output logic        batch_half,
  input  logic        batch_end,
  input  logic        batch_drop,
  input  logic [15:0] batch_drop_sequence,
  input  logic [7:0]  batch_drop_reason,
  output logic        batch_drop_ready,

  input  logic        bases_valid,
  input  logic        oversize,
  input  logic        batch_followable,
  input  logic        crossbar_idle,
  input  logic        chunk_taken,
  input  logic        chunk_taken_half,
  input  logic        chunk_reach,
  input  logic        chunk_reach_half,
  input  logic [8:0]  chunk_reach_word,

  output logic        sweep_start,
  output logic        sweep_half,
  output logic [8:0]  sweep_top,

  output logic        filling,
  output logic        filling_half,
  output logic        job_valid,
  output logic        job_drain,
  output logic        job_half,
  output logic [15:0] job_sequence,
  output logic [7:0]  job_kind,
  output logic [7:0]  job_reason,
  input  logic        job_ready,
  input  logic        job_done,
  input  logic [11:0] job_rows,
  input  logic        egress_read_idle,
  output logic        egress_hold,

  input  logic        notice_sent,
  input  logic [15:0] notice_sent_sequence,
  input  logic        tx_flush,
  output logic        tx_flush_ack,
  input  logic        tx_trained,
  input  logic        egress_enable,

  output logic        event_valid,
  output logic [7:0]  event_kind,
  output logic [7:0]  event_reason,
  output logic [15:0] event_sequence,
  output logic [11:0] event_rows,
  output logic        confirm_mismatch,
  output logic [1:0]  halves_free
);

  localparam int INDEX_BITS = $clog2(RECORDS);

  typedef enum logic [3:0] {
    HALF_FREE, HALF_FILLING, HALF_SEALED, HALF_DRAINING, HALF_HELD,
    HALF_DROPPED, HALF_ABORTED, HALF_SWEEPING, HALF_FOLLOWED
  } half_state_e;

  // An oversize drop has its own state, because a lone drop may write the
  // reason memory in the same cycle.
  typedef enum logic [2:0] {
    RECORD_FILLING, RECORD_SEALED, RECORD_DRAINING, RECORD_ENDED, RECORD_DROPPED, RECORD_ABORTED,
    RECORD_OVERSIZE
  } record_state_e;

  typedef enum logic [1:0] {FLUSH_NONE, FLUSH_WAIT, FLUSH_ACKED, FLUSH_RETRAIN} flush_state_e;

  half_state_e   half_state [2];
  record_state_e record_state [RECORDS];
  logic [15:0]   record_sequence [RECORDS];
  logic          record_half [RECORDS];
  logic [7:0]    record_reason [RECORDS];
  logic [11:0]   record_rows [RECORDS];
  logic [INDEX_BITS-1:0] half_record [2];
  logic [1:0]    held_at_head;

  // record ring in grant order
  logic [INDEX_BITS:0] head;
  logic [INDEX_BITS:0] issue;
  logic [INDEX_BITS:0] tail;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] issue_index;
  logic [INDEX_BITS-1:0] tail_index;
  logic                ring_full;

  assign head_index = head[INDEX_BITS-1:0];
  assign issue_index = issue[INDEX_BITS-1:0];
  assign tail_index = tail[INDEX_BITS-1:0];
  assign ring_full = (tail - head) == (INDEX_BITS+1)'(RECORDS);

  // filling batch
  logic [INDEX_BITS-1:0] filling_index;
  logic                  ended;
  logic                  bases_seen;
  logic                  follow_seen;
  logic [3:0]            idle_run;
  logic                  settled;
  logic                  seal, seal_open;
  logic                  overflow, overflow_open;
  logic                  drop_filling;
  logic                  drop_alone;
  logic                  drop_repeat;
  logic                  last_oversize;
  logic [15:0]           filling_sequence;

  assign settled = 32'(idle_run) >= SETTLE_CYCLES;

  // grant and drop readiness
  // Both are flip-flops set from the next state below, so the parser and the
  // core see registers and a request is still taken in the cycle it would
  // have been taken by the decode of the current state.
  logic grant_open, drop_open;
  logic grant_take;

  assign batch_grant = grant_open && !rst;
  assign batch_drop_ready = drop_open && !rst;
  assign grant_take = batch_begin && batch_grant;

  // An oversize batch is dropped here, so the parser's drop for it is
  // absorbed. Once the filling batch has ended the parser is on a later
  // batch, so a drop from then on gets its own record even though the half
  // is not sealed.
  assign drop_filling = batch_drop && batch_drop_ready && filling && !ended;
  assign drop_alone = batch_drop && batch_drop_ready && !(filling && !ended) && !drop_repeat;

  // Bases can be valid before the grant when the batch waits for a half, so
  // their level is read. The previous batch's level is cleared by the cursor
  // engine on the batch_start that comes with batch_begin, before filling rises.
  assign overflow_open = filling && bases_valid && oversize;
  assign seal_open = filling && ended && bases_seen && settled;
  assign overflow = overflow_open && !drop_filling;
  assign seal = seal_open && !drop_filling;

  // flush
  flush_state_e flush_state;
  logic         trained_low_seen;
  logic         reset_flush;
  logic         convert;

  // The wait for the host's flag to fall ends 10 us after the flush, because
  // the flag reaches the core only in good ingress frames and cannot fall
  // while the ingress retrains. link_tx ends its own training under the same
  // limit, counted from the earlier end of the tx reset.
  localparam int RETRAIN_WAIT_CYCLES = 938;

  logic [9:0]   retrain_count;
  logic         retrain_overdue;

  always_ff @(posedge clk)
    if (rst || flush_state != FLUSH_RETRAIN) begin
      retrain_count   <= '0;
      retrain_overdue <= 1'b0;
    end else if (!retrain_overdue) begin
      retrain_count   <= retrain_count + 10'd1;
      retrain_overdue <= retrain_count == 10'(RETRAIN_WAIT_CYCLES - 1);
    end

  assign convert = flush_state == FLUSH_WAIT && egress_read_idle;

  // confirmation
  // The sequence of the head record is held in registers, so the notice is
  // compared with registers and not with a LUT RAM read. The write bypass is
  // registered apart from the read, because Yosys takes a bypass in front of
  // one register as a transparent read and moves that register to the LUT
  // RAM address, which put the read back on the confirm path.
  logic                  confirm;
  logic [15:0]           head_sequence;
  logic [15:0]           head_stored;
  logic [15:0]           head_written;
  logic                  head_bypass;
  logic [INDEX_BITS-1:0] head_index_next;

  assign confirm = notice_sent && !convert && head != issue && head_sequence == notice_sent_sequence;

  // job for the egress
  logic job_busy;

  always_comb begin
    job_valid = 1'b0;
    job_drain = 1'b0;
    job_kind = NOTICE_END;
    if (egress_enable && !egress_hold && !job_busy && issue != tail) begin
      case (record_state[issue_index])
        RECORD_SEALED: begin
          job_valid = 1'b1;
          job_drain = 1'b1;
        end
        // a committed batch of prefix slices is drained while it still fills
        RECORD_FILLING: begin
          job_valid = filling && filling_index == issue_index && follow_seen && bases_seen;
          job_drain = job_valid;
        end
        RECORD_DROPPED, RECORD_OVERSIZE: begin
          job_valid = 1'b1;
          job_kind = NOTICE_DROP;
        end
        RECORD_ABORTED: begin
          job_valid = 1'b1;
          job_kind = NOTICE_ABORT;
        end
        default: ;
      endcase
    end
  end

  // The take is formed here from the builder's registered readiness, so the
  // job's own select does not travel to the builder and back. The job is
  // offered under reset too, because the builder takes its reset from a
  // copy of the same register and is never ready then.
  logic job_take;

  assign job_take = job_valid && job_ready;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst) assert (!job_ready) else $error("batch_control: builder ready while batch control is in reset");
`endif

  // sequences and reasons, one write a cycle
  // Grants and drops of a batch not filling write at the tail, drops of the
  // filling batch at its record, and the two never meet in one cycle. The
  // reasons of aborted and oversize records follow from their states.
  logic                  record_write;
  logic [INDEX_BITS-1:0] record_write_index;

  assign record_write       = grant_take || drop_alone || drop_filling;
  assign record_write_index = drop_filling ? filling_index : tail_index;

  always_ff @(posedge clk)
    if (record_write) begin
      record_sequence[record_write_index] <= grant_take ? batch_begin_sequence : batch_drop_sequence;
      record_reason[record_write_index]   <= grant_take ? 8'd0 : batch_drop_reason;
    end

  function automatic logic [7:0] reason_of(input logic [INDEX_BITS-1:0] index);
    case (record_state[index])
      RECORD_ABORTED:  return REASON_EGRESS;
      RECORD_OVERSIZE: return REASON_OVERSIZE;
      default:         return record_reason[index];
    endcase
  endfunction

  assign head_index_next = rst ? '0 : head_index + INDEX_BITS'(confirm);

  always_ff @(posedge clk) begin
    head_bypass  <= record_write && record_write_index == head_index_next;
    head_written <= grant_take ? batch_begin_sequence : batch_drop_sequence;
    head_stored  <= record_sequence[head_index_next];
  end

  assign head_sequence = head_bypass ? head_written : head_stored;

  assign job_half = record_half[issue_index];
  assign job_sequence = record_sequence[issue_index];
  assign job_reason = job_drain ? 8'd0 : reason_of(issue_index);

  // record states
  // Each record's next state is formed twice, as dropped and as not, and
  // the parser's late drop selects between them last.
  record_state_e      record_kept [RECORDS];
  record_state_e      record_dropped [RECORDS];
  logic [RECORDS-1:0] record_drop_hit;

  function automatic record_state_e record_later(input record_state_e value, input logic [INDEX_BITS-1:0] index);
    if (job_take && job_drain && issue_index == index) value = RECORD_DRAINING;
    if (job_done && issue_index == index && record_state[index] == RECORD_DRAINING) value = RECORD_ENDED;
    // every batch whose data reached the FIFO is aborted, and unconfirmed notices go again
    if (convert && (record_state[index] == RECORD_DRAINING || record_state[index] == RECORD_ENDED)) value = RECORD_ABORTED;
    return value;
  endfunction

  always_comb
    for (int i = 0; i < RECORDS; i++) begin
      record_state_e base;
      base = record_state[i];
      if (grant_take && tail_index == INDEX_BITS'(i)) base = RECORD_FILLING;
      if (filling_index == INDEX_BITS'(i)) begin
        if (overflow_open) base = RECORD_OVERSIZE;
        else if (seal_open && record_state[i] == RECORD_FILLING) base = RECORD_SEALED;
      end
      record_kept[i]     = record_later(base, INDEX_BITS'(i));
      record_dropped[i]  = record_later(RECORD_DROPPED, INDEX_BITS'(i));
      record_drop_hit[i] = drop_alone && tail_index == INDEX_BITS'(i) || drop_filling && filling_index == INDEX_BITS'(i);
    end

  // records and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      issue <= '0;
      tail <= '0;
      filling <= 1'b0;
      job_busy <= 1'b0;
      last_oversize <= 1'b0;
    end else begin
      for (int i = 0; i < RECORDS; i++)
        record_state[i] <= record_drop_hit[i] ? record_dropped[i] : record_kept[i];

      if (grant_take) begin
        record_half[tail_index] <= batch_half;
        half_record[batch_half] <= tail_index;
        filling_index <= tail_index;
        filling_sequence <= batch_begin_sequence;
        filling_half <= batch_half;
        filling <= 1'b1;
        tail <= tail + 1'b1;
      end

      if (drop_alone) tail <= tail + 1'b1;

      if (drop_filling) begin
        filling <= 1'b0;
      end else if (overflow) begin
        filling <= 1'b0;
        last_oversize <= 1'b1;
      end else if (seal) begin
        filling <= 1'b0;
      end
      if (grant_take || drop_alone) last_oversize <= 1'b0;

      if (job_take) job_busy <= 1'b1;

      if (job_done) begin
        job_busy <= 1'b0;
        issue <= issue + 1'b1;
        record_rows[issue_index] <= job_rows;
      end

      if (confirm) head <= head + 1'b1;

      if (convert) begin
        issue <= head;
        job_busy <= 1'b0;
      end
    end
  end

  // filling batch progress
  always_ff @(posedge clk) begin
    if (rst) begin
      ended <= 1'b0;
      bases_seen <= 1'b0;
      follow_seen <= 1'b0;
      idle_run <= '0;
    end else begin
      if (grant_take) begin
        ended <= 1'b0;
        bases_seen <= 1'b0;
        follow_seen <= 1'b0;
      end else if (filling) begin
        if (batch_end) ended <= 1'b1;
        if (bases_valid) bases_seen <= 1'b1;
        if (batch_followable) follow_seen <= 1'b1;
      end

      // writes issued with or just before the event may not yet show in crossbar_idle
      if (!crossbar_idle || batch_end || batch_drop || overflow) idle_run <= '0;
      else if (!settled) idle_run <= idle_run + 4'd1;
    end
  end

  // A held half's batch is the only ended record of that half, so whether it
  // is the head is read from the half's own record index. The state and half
  // of the head record are then not selected on the way to the half states.
  for (genvar h = 0; h < 2; h++) begin : held
    assign held_at_head[h] = half_record[h] == head_index;
  end

  // halves
  logic        sweep_active;
  logic        sweep_ending;
  logic [9:0]  sweep_count;
  logic        sweep_go;
  logic        sweep_pick;
  logic        release_ready [2];
  logic        sweep_ready [2];
  logic [1:0]  half_written;
  logic [8:0]  half_top [2];
  half_state_e half_next [2];

  // chunk_taken arrives a cycle after the crossbar took the chunk, with the
  // half sampled at the take. A half leaves dropped or aborted only once its
  // writes are over, that is after the settle of crossbar_idle, and then
  // needs a sweep only if a write reached it since its last sweep or drain.
  // The sweep stops at the highest bank word that those writes reached,
  // which arrives a few cycles after the take, well inside the settle.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      release_ready[h] = half_state[h] == HALF_DROPPED && settled ||
                         half_state[h] == HALF_ABORTED && egress_read_idle && !(filling && filling_half == h[0]);
      sweep_ready[h] = release_ready[h] && half_written[h];
    end
  end

  assign sweep_pick = !sweep_ready[0];
  assign sweep_go = !sweep_active && (sweep_ready[0] || sweep_ready[1]);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_next[h] = half_state[h];
      case (half_state[h])
        HALF_FREE:
          if (grant_take && batch_half == h[0]) half_next[h] = HALF_FILLING;
        HALF_FILLING:
          if (job_take && job_drain && job_half == h[0]) half_next[h] = seal_open ? HALF_DRAINING : HALF_FOLLOWED;
          else if (seal_open) half_next[h] = HALF_SEALED;
        HALF_FOLLOWED:
          if (convert) half_next[h] = HALF_ABORTED;
          else if (seal_open) half_next[h] = HALF_DRAINING;
        HALF_SEALED:
          if (job_take && job_drain && job_half == h[0]) half_next[h] = HALF_DRAINING;
        // the egress has read and cleared every word of the batch
        HALF_DRAINING:
          if (convert) half_next[h] = HALF_ABORTED;
          else if (job_done) half_next[h] = HALF_HELD;
        HALF_HELD:
          if (convert) half_next[h] = HALF_ABORTED;
          else if (confirm && held_at_head[h]) half_next[h] = HALF_FREE;
        HALF_DROPPED, HALF_ABORTED:
          if (release_ready[h] && !half_written[h]) half_next[h] = HALF_FREE;
        default: ;
      endcase

      if (sweep_go && sweep_pick == h[0]) half_next[h] = HALF_SWEEPING;
      if (sweep_active && sweep_ending && half_state[h] == HALF_SWEEPING) half_next[h] = HALF_FREE;
    end
  end

  // The banks take sweep_start through a copy register of their RAM row, so
  // a sweep started here at the end of cycle c writes its last word in cycle
  // c + 3 + sweep_top. The count ends on that edge, and the banks' own busy
  // flags are not needed. After reset the banks sweep both halves for 512
  // cycles by themselves.
  always_ff @(posedge clk) begin
    sweep_start <= 1'b0;
    if (rst) begin
      half_state[0] <= HALF_SWEEPING;
      half_state[1] <= HALF_SWEEPING;
      half_written <= 2'b00;
      half_top[0] <= '0;
      half_top[1] <= '0;
      sweep_active <= 1'b1;
      sweep_count <= 10'd511;
      sweep_ending <= 1'b0;
    end else begin
      // The parser's drop and the oversize bases arrive late and are applied
      // last. No sweep can pick a filling half, so nothing overrides them.
      for (int h = 0; h < 2; h++)
        half_state[h] <= (drop_filling || overflow_open) && half_state[h] == HALF_FILLING ? HALF_DROPPED : half_next[h];

      if (chunk_taken) half_written[chunk_taken_half] <= 1'b1;
      if (chunk_reach && chunk_reach_word > half_top[chunk_reach_half]) half_top[chunk_reach_half] <= chunk_reach_word;
      for (int h = 0; h < 2; h++)
        if (half_state[h] == HALF_DRAINING && !convert && job_done) begin
          half_written[h] <= 1'b0;
          half_top[h] <= '0;
        end

      if (sweep_go) begin
        half_written[sweep_pick] <= 1'b0;
        half_top[sweep_pick] <= '0;
        sweep_start <= 1'b1;
        sweep_half <= sweep_pick;
        sweep_top <= half_top[sweep_pick];
        sweep_active <= 1'b1;
        sweep_count <= 10'(half_top[sweep_pick]) + 10'd2;
        sweep_ending <= 1'b0;
      end else if (sweep_active) begin
        sweep_count <= sweep_count - 10'd1;
        sweep_ending <= sweep_count == 10'd1;
        if (sweep_ending) sweep_active <= 1'b0;
      end
    end
  end

  // next state of the grant and drop conditions
  // The parser's request and drop arrive from across the die, so each is
  // applied last. A grant always closes the next grant, a drop only selects
  // between terms formed without it, and a taken drop closes the next drop,
  // since the parser lowers batch_drop for at least a cycle after it. The
  // compare of a drop's fields is registered, so while an oversize drop of
  // ours is outstanding a drop is taken in its third cycle, once the compare
  // belongs to it.
  logic                drop_taken, drop_old, drop_match;
  logic [INDEX_BITS:0] used;
  logic                full_plus, full_same, full_kept;
  logic                filling_undropped, filling_stays, filling_kept, ended_next, oversize_kept;
  logic [1:0]          free_next;

  assign used = tail - head;
  assign drop_taken = batch_drop && batch_drop_ready;

  always_comb begin
    full_plus = used + (INDEX_BITS+1)'(1) - (INDEX_BITS+1)'(confirm) == (INDEX_BITS+1)'(RECORDS);
    full_same = used - (INDEX_BITS+1)'(confirm) == (INDEX_BITS+1)'(RECORDS);

    // still filling in the next cycle, unless the filling batch is dropped
    filling_undropped = filling && !overflow_open && !seal_open;
    filling_stays     = filling_undropped && !drop_filling;

    // the next state when no drop is taken in this cycle
    full_kept     = grant_take ? full_plus : full_same;
    filling_kept  = grant_take || filling_undropped;
    ended_next    = !grant_take && (ended || filling && batch_end);
    oversize_kept = !grant_take && (last_oversize || overflow_open);

    // a half free in the next cycle, unless a grant takes it
    for (int h = 0; h < 2; h++)
      free_next[h] = half_state[h] == HALF_FREE ||
                     half_state[h] == HALF_HELD && !convert && confirm && held_at_head[h] ||
                     (half_state[h] == HALF_DROPPED || half_state[h] == HALF_ABORTED) &&
                     release_ready[h] && !half_written[h] ||
                     half_state[h] == HALF_SWEEPING && sweep_active && sweep_ending;
  end

  always_ff @(posedge clk)
    if (rst) begin
      grant_open  <= 1'b0;
      drop_open   <= 1'b1;
      drop_old    <= 1'b0;
      drop_repeat <= 1'b0;
      batch_half  <= 1'b1;
    end else begin
      grant_open  <= !grant_take && !filling_stays && !(drop_alone ? full_plus : full_same) && free_next != '0;
      batch_half  <= !free_next[0] || grant_take && !batch_half;
      drop_old    <= batch_drop && !batch_drop_ready;
      drop_open   <= !drop_taken && (filling_kept && !ended_next ||
                                     (!oversize_kept || drop_old && batch_drop) && (oversize_kept && drop_match || !full_kept));
      drop_repeat <= oversize_kept && drop_match;
    end

  always_ff @(posedge clk)
    drop_match <= batch_drop_reason == REASON_OVERSIZE && batch_drop_sequence == filling_sequence;

  // flush handshake with the transmit side
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_NONE;
      egress_hold <= 1'b0;
      tx_flush_ack <= 1'b0;
      trained_low_seen <= 1'b0;
      reset_flush <= 1'b1;
    end else begin
      if (!tx_trained) trained_low_seen <= 1'b1;

      // The flush that a core reset leaves running retrains nothing, so its
      // end does not wait for the link. Any flush after it is a tx reset.
      if (flush_state == FLUSH_NONE && !tx_flush) reset_flush <= 1'b0;

      case (flush_state)
        FLUSH_NONE:
          if (tx_flush) begin
            egress_hold <= 1'b1;
            trained_low_seen <= !tx_trained;
            flush_state <= FLUSH_WAIT;
          end
        FLUSH_WAIT:
          if (convert) begin
            tx_flush_ack <= 1'b1;
            flush_state <= FLUSH_ACKED;
          end
        FLUSH_ACKED:
          if (!tx_flush) begin
            tx_flush_ack <= 1'b0;
            flush_state <= FLUSH_RETRAIN;
          end
        FLUSH_RETRAIN:
          if (tx_flush) begin
            flush_state <= FLUSH_WAIT;
          end else if ((trained_low_seen || reset_flush || retrain_overdue) && tx_trained) begin
            egress_hold <= 1'b0;
            flush_state <= FLUSH_NONE;
          end
        default: ;
      endcase
    end
  end

  // one event a batch, when its last notice is confirmed
  always_ff @(posedge clk) begin
    confirm_mismatch <= !rst && notice_sent && !confirm;
    event_valid <= !rst && confirm;
    event_sequence <= head_sequence;
    event_reason <= reason_of(head_index);
    event_rows <= record_state[head_index] == RECORD_ENDED ? record_rows[head_index] : 12'd0;
    case (record_state[head_index])
      RECORD_DROPPED, RECORD_OVERSIZE: event_kind <= NOTICE_DROP;
      RECORD_ABORTED: event_kind <= NOTICE_ABORT;
      default: event_kind <= NOTICE_END;
    endcase
  end

  assign halves_free = {half_state[1] == HALF_FREE, half_state[0] == HALF_FREE};

`ifndef SYNTHESIS
  // the registered readiness against the decode of the current state
  logic drop_taken_last;

  always_ff @(posedge clk) drop_taken_last <= !rst && drop_taken;

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(drop_taken_last && batch_drop))
        else $error("batch_control: drop offered in the cycle after a taken drop");
      assert (head_sequence == record_sequence[head_index])
        else $error("batch_control: held head sequence differs from the head record");
      assert (grant_open == (!filling && !ring_full && (half_state[0] == HALF_FREE || half_state[1] == HALF_FREE)))
        else $error("batch_control: registered grant differs from the state");
      assert (batch_half == (half_state[0] != HALF_FREE))
        else $error("batch_control: registered half differs from the state");
      assert (last_oversize || !batch_drop || drop_open == (filling && !ended || !ring_full))
        else $error("batch_control: registered drop ready differs from the state");
      assert (!(batch_drop && batch_drop_ready && last_oversize) ||
              drop_repeat == (batch_drop_reason == REASON_OVERSIZE && batch_drop_sequence == filling_sequence))
        else $error("batch_control: drop taken with a compare of other fields");
      assert (!(batch_begin && batch_drop))
        else $error("batch_control: request and drop in one cycle");
      assert (retrain_overdue == (retrain_count == 10'(RETRAIN_WAIT_CYCLES)))
        else $error("batch_control: registered retrain limit differs from the count");
    end

  // the held half's record index against the head record it replaces
  always_ff @(posedge clk)
    if (!rst)
      for (int h = 0; h < 2; h++)
        if (half_state[h] == HALF_HELD && head != issue)
          assert (held_at_head[h] == (record_state[head_index] == RECORD_ENDED && record_half[head_index] == h[0]))
            else $error("batch_control: half %0d record index %0d disagrees with the head record %0d", h, half_record[h], head_index);

  // a followed batch is committed, so nothing may drop it, and its notice waits for the seal
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!((drop_filling || overflow) && record_state[filling_index] != RECORD_FILLING))
        else $error("batch_control: drop of a batch that the egress follows");
      assert (!(job_done && (half_state[0] == HALF_FOLLOWED && job_half == 1'b0 ||
                             half_state[1] == HALF_FOLLOWED && job_half == 1'b1)))
        else $error("batch_control: end notice of a followed batch before its seal");
    end
`endif

endmodule
