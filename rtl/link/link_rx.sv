module link_rx
  import c2r_pkg::*;
#(
  parameter int TAPS   = 128,
  parameter int WINDOW = 128
) (
  input  logic        clk,
  input  logic        rst,

  // from the core side, held
  input  logic [3:0]  card_epoch,
  input  logic [15:0] rx_next_start,

  // gearing
  input  logic [63:0] raw_word,
  output logic [15:0] delay_load_n,
  output logic [15:0] delay_move,
  output logic [15:0] align_word,

  // ingress fifo write side
  input  logic [10:0] fifo_space,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  output logic [4:0]  fifo_tags,
  output logic        fifo_commit,
  output logic        fifo_rollback,
  output logic        fifo_marker,
  output logic [23:0] fifo_marker_data,

  // far end, from the last good frame
  output logic        far_update,
  output logic [3:0]  far_epoch,
  output logic [8:0]  far_grant,
  output logic [8:0]  far_sent,
  output logic [8:0]  far_received,
  output logic        far_trained,
  output logic [1:0]  far_format,

  // status
  output logic        aligned,
  output logic        trained,
  output logic        frame_good,
  output logic        frame_bad,
  output logic        frame_lost,
  output logic        overflow,
  output logic        header_error,
  output logic        lane_failed,
  output logic        good_toggle
);

  // lane training
  logic [15:0] lane_done;
  logic [15:0] lane_failed_any;
  logic        retrain;
  logic        trainer_rst;

  // The trainer and the deskew search take their reset from a register of
  // their own, which keeps the domain reset out of their logic and lets it
  // sit beside the lanes. They enter and leave a reset one cycle after the
  // rest of the receiver, and a retrain lasts two cycles.
  always_ff @(posedge clk) trainer_rst <= rst || retrain;

  lane_trainer #(
    .LANES  (16),
    .TAPS   (TAPS),
    .WINDOW (WINDOW)
  ) trainer (
    .clk          (clk),
    .rst          (trainer_rst),
    .nibbles      (raw_word),
    .delay_load_n (delay_load_n),
    .delay_move   (delay_move),
    .align_word   (align_word),
    .done         (lane_done),
    .failed       (lane_failed_any)
  );

  // deskew by the marker word
  localparam int UNTRAINED_LIMIT = 600;

  typedef enum logic [2:0] {TRAIN, WAIT_MARK, COLLECT, VERIFY, ALIGNED} align_state_t;

  align_state_t align_state;
  logic [3:0]   write_slot;
  logic [1:0]   offset [16];
  logic [15:0]  arrived;
  logic [1:0]   collect_count;
  logic [1:0]   latest;
  logic [8:0]   verify_count;
  logic         mark_seen;
  logic [3:0]   attempts;
  logic [9:0]   untrained_cycles;
  logic         untrained_end;
  logic [63:0]  deskewed;
  logic [63:0]  lane_word;
  logic [15:0]  lane_marked;
  logic [15:0]  mark_raw;
  logic [15:0]  mark_now;
  logic         mark_any;

  always_comb
    for (int lane = 0; lane < 16; lane++) mark_raw[lane] = raw_word[4*lane +: 4] == 4'b0011;

  // Markers are registered, so the search acts on every lane a cycle late.
  // The read slots keep the same distance from the write slot, which leaves
  // the deskew unchanged.
  always_ff @(posedge clk) begin
    mark_now <= mark_raw;
    mark_any <= |mark_raw;
  end

  // Each lane's last four nibbles sit in a 16 by 4 LUT RAM, written in turn
  // to its low four words. A lane delayed by d words reads the slot written
  // d + 1 cycles before, and its read slot is a register that moves with the
  // write slot, so that no logic lies ahead of the RAM.
  logic deskew_set;

  assign deskew_set = align_state == COLLECT && collect_count == 2'd3 && &arrived;

  always_ff @(posedge clk)
    if (rst) write_slot <= '0;
    else     write_slot <= {2'b00, write_slot[1:0] + 2'd1};

  for (genvar lane = 0; lane < 16; lane++) begin : lines
    logic [3:0] line [16];
    logic [1:0] read_slot;

    always_ff @(posedge clk)
      line[write_slot] <= raw_word[4*lane +: 4];

    always_ff @(posedge clk)
      if (rst)             read_slot <= 2'd3;
      else if (retrain)    read_slot <= write_slot[1:0];
      else if (deskew_set) read_slot <= write_slot[1:0] - (latest - offset[lane]);
      else                 read_slot <= read_slot + 2'd1;

    assign deskewed[4*lane +: 4] = line[{2'b00, read_slot}];
  end

  always_ff @(posedge clk)
    if (trainer_rst) begin
      align_state   <= TRAIN;
      arrived       <= '0;
      collect_count <= '0;
      latest        <= '0;
      verify_count  <= '0;
      retrain       <= 1'b0;
      attempts      <= '0;
      mark_seen     <= 1'b0;
      for (int lane = 0; lane < 16; lane++) offset[lane] <= '0;
    end else begin
      case (align_state)
        TRAIN: begin
          if (|lane_failed_any) retrain <= 1'b1;
          else if (&lane_done) align_state <= WAIT_MARK;
        end

        WAIT_MARK: begin
          collect_count <= '0;
          latest        <= '0;
          arrived       <= mark_now;
          for (int lane = 0; lane < 16; lane++) offset[lane] <= '0;
          if (mark_any) align_state <= COLLECT;
        end

        // markers of all lanes must arrive within three more words
        COLLECT: begin
          collect_count <= collect_count + 1'b1;
          if (collect_count != 2'd3) begin
            for (int lane = 0; lane < 16; lane++)
              if (mark_now[lane] && !arrived[lane]) begin
                arrived[lane] <= 1'b1;
                offset[lane]  <= collect_count + 1'b1;
                latest        <= collect_count + 1'b1;
              end
          end else begin
            if (&arrived) begin
              verify_count <= '0;
              mark_seen    <= 1'b0;
              align_state  <= VERIFY;
            end else begin
              attempts    <= attempts + 1'b1;
              retrain     <= attempts == 4'd7;
              align_state <= WAIT_MARK;
            end
          end
        end

        // the next marker must come out whole within five words of its raw
        // word, one of them the register after the deskew, so within four
        // after mark_any
        VERIFY: begin
          verify_count <= verify_count + 1'b1;
          if (mark_any && !mark_seen) begin
            mark_seen    <= 1'b1;
            verify_count <= '0;
          end
          if (&lane_marked) begin
            attempts    <= '0;
            align_state <= ALIGNED;
          end else if (mark_seen && verify_count == 9'd4 || verify_count == '1) begin
            attempts    <= attempts + 1'b1;
            retrain     <= attempts == 4'd7;
            align_state <= WAIT_MARK;
          end
        end

        ALIGNED: retrain <= untrained_end;

        default: align_state <= TRAIN;
      endcase
    end

  assign aligned = align_state == ALIGNED;

  // A lane aligned a bit off still passes the deskew, and then no header is
  // ever good, so no bad frame ends the link either. An aligned receiver that
  // accepts no good frame for 4 us therefore trains again.
  always_ff @(posedge clk)
    if (trainer_rst) begin
      untrained_cycles <= '0;
      untrained_end    <= 1'b0;
    end else begin
      untrained_cycles <= aligned && !trained ? untrained_cycles + 1'b1 : '0;
      untrained_end    <= aligned && !trained && untrained_cycles == 10'(UNTRAINED_LIMIT - 2);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!trainer_rst)
      assert (untrained_end == (untrained_cycles == 10'(UNTRAINED_LIMIT - 1)))
        else $error("link_rx: untrained_end out of step, count %0d", untrained_cycles);
`endif

  // frame state
  typedef enum logic [1:0] {HUNT, PAYLOAD, CHECK} frame_state_t;

  frame_state_t frame_state;
  logic [31:0]  crc;
  logic [31:0]  crc_next;
  logic [59:8]  header;
  logic [1:0]   header_units;
  logic [6:0]   remaining;
  logic [6:0]   index;
  logic         keep;
  logic         accepted;
  logic         lost_seen;
  logic         renumbered;
  logic         batch_format_bad;
  logic         renumbered_now;
  logic         check_close;
  logic [15:0]  open_next;
  logic [15:0]  header_next;
  logic [15:0]  header_before;

  logic         sent_known;
  logic [3:0]   epoch_seen;
  logic [8:0]   expected_sent;
  logic [8:0]   received;
  logic         batch_open;
  logic [15:0]  open_sequence;
  logic [15:0]  rx_next;
  logic         rx_next_loaded;
  logic [1:0]   bad_run;

  // header stage
  logic [63:0] word;
  logic        header_ok;
  logic        header_broken;
  logic [7:0]  header_check;
  logic        length_ok;

  // The deskew multiplexers get their own register stage, and the header
  // check is computed alongside it from the word before.
  (* keep *) logic [7:0] deskewed_check;

  crc8_header header_crc (
    .bits  (deskewed[63:8]),
    .check (deskewed_check)
  );

  always_ff @(posedge clk) begin
    lane_word    <= deskewed;
    header_check <= deskewed_check;
    for (int lane = 0; lane < 16; lane++)
      lane_marked[lane] <= deskewed[4*lane +: 4] == TRAIN_MARK[4*lane +: 4];
  end

  always_comb
    case (lane_word[59:58])
      FRAME_IDLE:   length_ok = lane_word[53:47] == 7'd0;
      FRAME_DATA:   length_ok = !lane_word[47] && lane_word[53:47] != 7'd0 && lane_word[53:47] <= 7'd64;
      FRAME_NOTICE: length_ok = lane_word[53:47] != 7'd0 && lane_word[53:47] <= 7'd8;
      default:      length_ok = 1'b0;
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      word          <= '0;
      header_ok     <= 1'b0;
      header_broken <= 1'b0;
    end else begin
      word          <= lane_word;
      header_ok     <= aligned && lane_word[63:60] == FRAME_MAGIC && header_check == lane_word[7:0] && length_ok;
      header_broken <= lane_word[63:60] == FRAME_MAGIC && !(aligned && header_check == lane_word[7:0] && length_ok);
    end

  // Comparisons for the next header are made here as well. Each register they
  // read changes at a header or check word, at least one cycle before the
  // next header reaches this stage.
  logic        sent_match;
  logic        epoch_match;
  logic        card_match;
  logic        open_match;
  logic        room;
  logic        format_match;
  logic        complement_ok;
  logic [31:0] data_term;
  logic [31:0] data_term_next;

  crc32_word data_crc (
    .crc_in  ('0),
    .data    (lane_word),
    .crc_out (data_term_next)
  );

  always_ff @(posedge clk) begin
    sent_match    <= lane_word[33:25] == expected_sent;
    epoch_match   <= lane_word[46:43] == epoch_seen;
    card_match    <= lane_word[46:43] == card_epoch;
    open_match    <= lane_word[24:9] == open_sequence;
    room          <= fifo_space >= 11'(lane_word[53:47]) + 11'd6;
    format_match  <= lane_word[57:56] == 2'(FORMAT_PARTITION_ID);
    complement_ok <= lane_word[63:32] == ~lane_word[31:0];
    data_term     <= data_term_next;
  end

  // header fields
  logic [1:0]  h_kind;
  logic        h_first;
  logic [6:0]  h_length;
  logic [8:0]  h_sent;
  logic [15:0] h_sequence;

  assign h_kind     = word[59:58];
  assign h_first    = word[55];
  assign h_length   = word[53:47];
  assign h_sent     = word[33:25];
  assign h_sequence = word[24:9];

  // The crc is linear, so the data term computed a stage ahead is added here.
  // The crc register holds the seed while hunting, so no selection lies
  // ahead of the state term.
  logic [31:0] crc_term;

  crc32_word state_crc (
    .crc_in  (crc),
    .data    (64'd0),
    .crc_out (crc_term)
  );

  assign crc_next = crc_term ^ data_term;

  // The check word is compared a cycle early, with the word before the
  // register and the next crc. A check state always follows a cycle that
  // loaded both, so the registered matches are the check's own. Nibble
  // matches keep the compare two levels deep on either side of the register.
  logic [7:0] nibble_match;
  logic       crc_good;

  always_ff @(posedge clk)
    for (int n = 0; n < 8; n++)
      nibble_match[n] <= lane_word[4*n +: 4] == ~crc_next[4*n +: 4];

  assign crc_good = complement_ok && &nibble_match;

  // Decisions on a header. A marker for the batch in progress must reach the
  // fifo ahead of the frame's own words, so it is decided here on a header
  // whose CRC-8 is good. Every other decision waits for the check word.
  logic starting;
  logic lost;
  logic continuing;
  logic close_open;
  logic keep_new;

  assign starting       = frame_state == HUNT && header_ok;
  assign lost           = sent_known && epoch_match && !sent_match;
  assign continuing     = batch_open && !lost && !h_first && open_match;
  assign close_open     = card_match && batch_open
                       && (h_kind == FRAME_DATA ? !continuing || !room || !format_match : 1'b0);
  assign keep_new       = card_match && h_kind == FRAME_DATA && (h_first || continuing) && room && format_match;

  // Markers and rx_next follow the check word a cycle later, from candidates
  // registered at the check word and its registered outcome. The cycle after
  // a check word never holds a marker of its own, because a header there
  // ends no batch: the batch is either already closed or continues. A batch
  // closed by a data header moves rx_next a cycle after the header as well,
  // still ahead of the frame's check word.
  logic        ahead;
  logic        later_kept;
  logic        later_last;
  logic        later_stray;
  logic        later_idle;
  logic        later_close;
  logic        later_ahead;
  logic        later_good;
  logic        later_renumbered;
  logic        header_closed;
  logic        bad_kept;
  logic        stray_marker;
  logic        idle_marker;
  logic        close_after;
  logic        renumber_marker;

  // both distances are taken from registers and the frame type picks the
  // result, so no selection lies ahead of the subtraction
  function automatic logic within_three(input logic [15:0] number, input logic [15:0] base);
    logic [15:0] distance;
    distance = number - base;
    return distance[15:2] == '0 && distance[1:0] != 2'd0;
  endfunction

  assign ahead      = header[59:58] == FRAME_DATA ? within_three(header_next, rx_next)
                                                 : within_three(header[24:9], rx_next);
  // The batch closes at a good check word on a last, renumbered or lost-idle
  // frame, and at a bad one on any kept frame. The good case is registered the
  // cycle before the check word so that crc_good only selects. An idle frame
  // goes straight from its header to its check word and leaves batch_open as
  // it was when accepted, so its term is taken at the header.
  assign renumbered_now = index == 7'd0 ? header[55] && word[47:32] != header[24:9] : renumbered;

  // The received count's sum and its enable are registered in the payload,
  // so the check word's crc_good only selects the new count. The count does
  // not change in the payload, and a frame without payload adds no unit.
  logic [8:0] received_plus;
  logic       add_ready;

  always_ff @(posedge clk) begin
    received_plus <= received + 9'(header_units);
    add_ready <= !rst && frame_state == PAYLOAD && keep && !renumbered_now && header_units != '0;
  end

  always_ff @(posedge clk)
    if (rst) check_close <= 1'b0;
    else case (frame_state)
      HUNT:    check_close <= card_match && batch_open && h_kind == FRAME_IDLE && lost;
      PAYLOAD: check_close <= keep && (header[54] || renumbered_now);
      default: check_close <= 1'b0;
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      later_kept  <= 1'b0;
      later_last  <= 1'b0;
      later_stray <= 1'b0;
      later_idle  <= 1'b0;
      later_close <= 1'b0;
      later_ahead <= 1'b0;
      later_good  <= 1'b0;
      later_renumbered <= 1'b0;
      header_closed <= 1'b0;
    end else begin
      later_kept  <= frame_state == CHECK && keep;
      later_last  <= header[54];
      later_stray <= frame_state == CHECK && accepted && !keep && !batch_open && header[59:58] == FRAME_DATA;
      later_idle  <= frame_state == CHECK && accepted && !batch_open && header[59:58] == FRAME_IDLE;
      later_close <= frame_state == CHECK && accepted && batch_open && header[59:58] == FRAME_IDLE && lost_seen;
      later_ahead <= ahead;
      later_good  <= crc_good;
      later_renumbered <= frame_state == CHECK && keep && renumbered;
      header_closed <= starting && close_open;
    end

  assign bad_kept     = later_kept && !later_good;
  assign stray_marker = later_stray && later_good && later_ahead;
  assign idle_marker  = later_idle && later_good && later_ahead;
  assign close_after  = later_close && later_good;
  assign renumber_marker = later_renumbered && later_good;

  always_ff @(posedge clk)
    if (rst) begin
      frame_state   <= HUNT;
      crc           <= '1;
      header        <= '0;
      header_units  <= '0;
      remaining     <= '0;
      index         <= '0;
      keep          <= 1'b0;
      accepted      <= 1'b0;
      lost_seen     <= 1'b0;
      renumbered    <= 1'b0;
      sent_known    <= 1'b0;
      epoch_seen    <= '0;
      expected_sent <= '0;
      received      <= '0;
      batch_open    <= 1'b0;
      open_sequence <= '0;
      rx_next       <= rx_next_start;
      rx_next_loaded <= 1'b0;
    end else begin
      // The start value crosses from core_clk and its holder restarts with
      // this domain, so it may arrive after the reset. It is followed until
      // the first check word, which training puts far beyond the crossing.
      if (!rx_next_loaded) rx_next <= rx_next_start;
      if (frame_state == CHECK) rx_next_loaded <= 1'b1;

      case (frame_state)
        HUNT:
          if (starting) begin
            header      <= word[59:8];
            header_units <= 2'(credit_units(h_length));
            crc         <= crc_next;
            remaining   <= h_length;
            index       <= '0;
            keep        <= keep_new;
            accepted    <= card_match;
            lost_seen   <= lost;
            renumbered  <= 1'b0;
            frame_state <= h_length == '0 ? CHECK : PAYLOAD;

            // frames of another card epoch are discarded and leave the batch
            if (card_match) begin
              sent_known    <= 1'b1;
              epoch_seen    <= word[46:43];
              expected_sent <= h_sent + (h_kind == FRAME_DATA ? 9'(credit_units(h_length)) : 9'd0);
              if (!epoch_match) received <= '0;
            end else begin
              batch_open <= 1'b0;
            end

            if (close_open) batch_open <= 1'b0;
            if (keep_new && h_first) begin
              batch_open    <= 1'b1;
              open_sequence <= h_sequence;
            end else if (card_match && h_kind == FRAME_DATA && !keep_new) begin
              batch_open <= 1'b0;
            end
          end

        PAYLOAD: begin
          crc       <= crc_next;
          remaining <= remaining - 1'b1;
          index     <= index + 1'b1;
          // the batch is numbered by its frames, so a first frame whose batch
          // header gives another sequence is rolled back at its check word
          renumbered <= renumbered_now;
          if (index == 7'd0) batch_format_bad <= word[7:0] != FORMAT_PARTITION_ID;
          if (remaining == 7'd1) frame_state <= CHECK;
        end

        CHECK: begin
          frame_state <= HUNT;
          crc         <= '1;
          if (add_ready && crc_good) received <= received_plus;
          if (crc_good ? check_close : keep) batch_open <= 1'b0;
        end

        default: begin
          frame_state <= HUNT;
          crc         <= '1;
        end
      endcase

      if (header_closed || later_kept && later_good && later_last || bad_kept || close_after || renumber_marker)
        rx_next <= open_next;
      if (stray_marker) rx_next <= header_next;
      if (idle_marker)  rx_next <= header[24:9];
    end

  // a cycle behind their sources, which change at least two cycles before use
  always_ff @(posedge clk) begin
    open_next     <= open_sequence + 16'd1;
    header_next   <= header[24:9] + 16'd1;
    header_before <= header[24:9] - 16'd1;
  end

  // fifo operations leave through a register stage, all in the same order
  logic       close_marker;
  logic [7:0] marker_reason;

  assign close_marker = starting && close_open;

  // a frame of another image format is never kept. it gives reason 2 to the
  // batch it continues, or to its own batch when it is a first frame. the
  // header register still holds the frame in the cycle after its check word.
  // A header marker never meets a marker of the check word before it, so the
  // reasons are ORed rather than chained, and the check-word terms come from
  // registers.
  logic later_format;
  logic later_stray_format;
  logic reason_format;
  logic reason_header;

  always_ff @(posedge clk)
    if (rst) begin
      later_format       <= 1'b0;
      later_stray_format <= 1'b0;
    end else begin
      later_format       <= frame_state == CHECK && keep && renumbered && batch_format_bad;
      later_stray_format <= header[55] && header[57:56] != 2'(FORMAT_PARTITION_ID);
    end

  assign reason_format = close_marker && continuing && !format_match
                      || later_good && (later_format || later_stray && later_ahead && later_stray_format);
  assign reason_header = renumber_marker && !later_format;
  assign marker_reason = reason_format ? REASON_FORMAT : reason_header ? REASON_HEADER : REASON_FRAME;

  always_ff @(posedge clk)
    if (rst) begin
      fifo_write       <= 1'b0;
      fifo_data        <= '0;
      fifo_tags        <= '0;
      fifo_commit      <= 1'b0;
      fifo_rollback    <= 1'b0;
      fifo_marker      <= 1'b0;
      fifo_marker_data <= '0;
    end else begin
      fifo_write       <= frame_state == PAYLOAD && keep;
      fifo_data        <= word;
      fifo_tags        <= '0;
      if (index[0]) begin
        fifo_tags[3]   <= header[55] && index == 7'd1;
        fifo_tags[2]   <= header[54] && remaining == 7'd1;
        fifo_tags[1:0] <= remaining == 7'd1 ? 2'(credit_units(header[53:47])) : 2'd0;
      end
      fifo_commit      <= frame_state == CHECK && keep && crc_good && !renumbered;
      fifo_rollback    <= bad_kept || renumber_marker;
      fifo_marker      <= close_marker || bad_kept || stray_marker || idle_marker || close_after || renumber_marker;
      fifo_marker_data <= {marker_reason, stray_marker ? header[24:9]
                                       : idle_marker  ? header_before
                                       : open_sequence};
    end

  // Everything else that follows the check word is updated a cycle later,
  // from a registered outcome, to keep the check off long paths. The header
  // register still holds the frame in that cycle, and the received count has
  // only just taken this frame's units, so the value before it is kept.
  logic       checked;
  logic       checked_good;
  logic       illegal_header;
  logic [8:0] received_before;

  // A word with the magic right after a check word that is not a valid
  // header counts as a bad frame, and a notice frame is only counted.
  assign illegal_header = frame_state == HUNT && checked && header_broken;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && frame_state == CHECK)
      assert ((add_ready && crc_good ? received_plus : received) ==
              (keep && crc_good && !renumbered ? received + 9'(header_units) : received))
        else $error("link_rx: registered received sum differs from the count it replaced");

  always_ff @(posedge clk)
    if (!rst)
      assert (header_broken == (word[63:60] == FRAME_MAGIC && !header_ok))
        else $error("link_rx: header_broken differs from the header word");

  always_ff @(posedge clk)
    if (!rst && frame_state == CHECK)
      assert (check_close == (keep && (header[54] || renumbered) || accepted && batch_open
                              && header[59:58] == FRAME_IDLE && lost_seen))
        else $error("link_rx: check_close differs from the frame it closes");

  always_ff @(posedge clk)
    if (!rst && close_marker)
      assert (!(bad_kept || stray_marker || idle_marker || close_after || renumber_marker))
        else $error("link_rx: header marker meets a check word marker");

  always_ff @(posedge clk)
    if (!rst && starting)
      assert (format_match == (word[57:56] == 2'(FORMAT_PARTITION_ID)))
        else $error("link_rx: format_match differs from the header word");
`endif

  always_ff @(posedge clk)
    if (rst) begin
      checked         <= 1'b0;
      checked_good    <= 1'b0;
      received_before <= '0;
      bad_run         <= '0;
      lane_failed     <= 1'b0;
      trained         <= 1'b0;
      good_toggle     <= 1'b0;
      far_update      <= 1'b0;
      far_epoch       <= '0;
      far_grant       <= '0;
      far_sent        <= '0;
      far_received    <= '0;
      far_trained     <= 1'b0;
      far_format      <= '0;
      frame_good      <= 1'b0;
      frame_bad       <= 1'b0;
      frame_lost      <= 1'b0;
      overflow        <= 1'b0;
      header_error    <= 1'b0;
    end else begin
      checked         <= frame_state == CHECK;
      checked_good    <= crc_good;
      received_before <= received;
      far_update      <= checked && checked_good && accepted;
      frame_good      <= checked && checked_good;
      frame_bad       <= checked && !checked_good || illegal_header;
      frame_lost      <= starting && card_match && lost;
      overflow        <= starting && card_match && h_kind == FRAME_DATA && !room;
      header_error    <= illegal_header || starting && h_kind == FRAME_NOTICE;
      if (checked && checked_good) begin
        trained     <= 1'b1;
        good_toggle <= ~good_toggle;
      end
      if (checked && checked_good && accepted) begin
        far_epoch    <= header[46:43];
        far_grant    <= header[42:34];
        far_sent     <= header[33:25];
        far_received <= received_before;
        far_trained  <= header[8];
        far_format   <= header[57:56];
      end
      if (checked && !checked_good || illegal_header) begin
        if (bad_run != 2'd3) bad_run <= bad_run + 1'b1;
        if (bad_run == 2'd2) lane_failed <= 1'b1;
      end else if (checked) begin
        bad_run <= '0;
      end
    end

endmodule
