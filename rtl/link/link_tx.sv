module link_tx
  import c2r_pkg::*;
#(
  parameter logic [1:0] IMAGE_FORMAT  = 2'd1,
  parameter int         IDLE_INTERVAL = 140
) (
  input  logic        clk,
  input  logic        rst,

  // values from core_clk
  input  logic [3:0]  epoch,
  input  logic [8:0]  grant,
  input  logic        rx_trained,
  input  logic        far_trained,

  // egress fifo read side
  input  logic        fifo_hold,
  input  logic [8:0]  start_sent,
  input  logic        frame_valid,
  input  logic        frame_notice,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic [6:0]  frame_length,
  input  logic [15:0] frame_sequence,
  input  logic [8:0]  frame_sent,
  output logic        frame_take,
  input  logic [1:0]  words_ready,
  output logic        word_read,
  input  logic [63:0] word_data,

  // gearing
  output logic [63:0] tx_word,

  // notice confirmation
  input  logic [15:0] notice_start,
  input  logic        notice_busy,
  output logic        notice_sent,
  output logic [15:0] notice_sequence,
  output logic [15:0] notice_next,

  // status
  output logic        sent_data_frame
);

  typedef enum logic [1:0] {GAP, BURST, PAYLOAD, CHECK} state_t;
  typedef enum logic [1:0] {PLAN_IDLE, PLAN_DATA, PLAN_NOTICE, PLAN_BURST} plan_t;

  state_t      state;
  logic [6:0]  remaining;
  logic [5:0]  burst_count;
  logic [31:0] crc;
  logic [8:0]  sent_count;
  plan_t       sending;
  logic [6:0]  plan_length_sent;
  logic [7:0]  since_header;
  logic [8:0]  grant_sent;
  logic [3:0]  epoch_sent;
  logic        trained_sent;
  logic        last_was_burst;
  logic        spoiled;
  logic        must_train;
  logic        untrained_seen;
  logic [10:0] train_timer;

  // the next frame is planned while the current one ends, so frames follow
  // back to back and each header has its check ready a cycle ahead
  logic        planned;
  plan_t       plan;
  logic [63:0] plan_header;
  logic [6:0]  plan_length;
  logic [8:0]  plan_sent_after;
  logic [1:0]  plan_need;

  logic        may_plan;
  logic        starting;
  logic        fields_changed;
  logic [55:0] header_bits;
  logic [7:0]  header_check;
  plan_t       choice;
  logic        choose;
  logic        quiet;
  logic        plan_made;

  // payload_tail is state == PAYLOAD && remaining <= 2, registered
  logic payload_tail;

  assign may_plan = !planned && (state == GAP || state == CHECK || payload_tail);

  // the trained flag comes from a synchronizer placed by the receiver, so it
  // is registered here once more before the header fields and their check
  logic trained_here;

  always_ff @(posedge clk) trained_here <= rx_trained;

  // values last planned into a header, compared a cycle early
  assign fields_changed = grant != grant_sent || epoch != epoch_sent || trained_here != trained_sent;

  always_ff @(posedge clk)
    if (rst) begin
      quiet     <= 1'b0;
      plan_made <= 1'b0;
    end else begin
      plan_made <= may_plan && choose && choice != PLAN_BURST;
      quiet     <= (since_header < 8'(IDLE_INTERVAL - 2) || plan_made) && !fields_changed;
    end

  // The confirmation crossing takes one notice at a time, and busy rises only
  // two cycles after the check word, so a notice frame is never planned while
  // another is planned, on the line or just confirmed. A second confirmation
  // would otherwise be lost and batch control would never free its record.
  // planned_notice and sending_notice register the plan and the frame in
  // progress as notices, to keep the choice short
  logic notice_in_flight;
  logic planned_notice;
  logic sending_notice;

  assign notice_in_flight = notice_busy || notice_sent || planned_notice || sending_notice;

  always_comb begin
    choose = 1'b1;
    choice = PLAN_IDLE;
    if (!far_trained || must_train) choice = last_was_burst ? PLAN_IDLE : PLAN_BURST;
    else if (frame_valid && !(frame_notice && notice_in_flight))
      choice = frame_notice ? PLAN_NOTICE : PLAN_DATA;
    else if (quiet) choose = 1'b0;
  end

  // The frame and idle headers are built and checked side by side, so the
  // choice only selects a finished header.
  logic [55:0] frame_bits;
  logic [55:0] idle_bits;
  (* keep *) logic [7:0] frame_check;
  (* keep *) logic [7:0] idle_check;

  always_comb begin
    idle_bits = '0;
    idle_bits[63-8 -: 4]  = FRAME_MAGIC;
    idle_bits[59-8 -: 2]  = FRAME_IDLE;
    idle_bits[57-8 -: 2]  = IMAGE_FORMAT;
    idle_bits[46-8 -: 4]  = epoch;
    idle_bits[42-8 -: 9]  = grant;
    // sent_count already counts every frame started, so a header planned
    // during a data frame carries the count after it
    idle_bits[33-8 -: 9]  = sent_count;
    idle_bits[24-8 -: 16] = notice_next;
    idle_bits[8-8]        = trained_here;

    frame_bits = idle_bits;
    frame_bits[59-8 -: 2]  = frame_notice ? FRAME_NOTICE : FRAME_DATA;
    frame_bits[55-8]       = !frame_notice && frame_first;
    frame_bits[54-8]       = !frame_notice && frame_last;
    frame_bits[53-8 -: 7]  = frame_length;
    frame_bits[33-8 -: 9]  = frame_notice ? sent_count : frame_sent;
    frame_bits[24-8 -: 16] = frame_sequence;
  end

  crc8_header frame_crc8 (
    .bits  (frame_bits),
    .check (frame_check)
  );

  crc8_header idle_crc8 (
    .bits  (idle_bits),
    .check (idle_check)
  );

  assign header_bits  = choice == PLAN_DATA || choice == PLAN_NOTICE ? frame_bits : idle_bits;
  assign header_check = choice == PLAN_DATA || choice == PLAN_NOTICE ? frame_check : idle_check;

  assign frame_take = may_plan && choose && (choice == PLAN_DATA || choice == PLAN_NOTICE);

  always_ff @(posedge clk)
    if (rst) begin
      planned         <= 1'b0;
      planned_notice  <= 1'b0;
      plan            <= PLAN_IDLE;
      plan_header     <= '0;
      plan_length     <= '0;
      plan_sent_after <= '0;
      plan_need       <= '0;
      grant_sent      <= '0;
      epoch_sent      <= '0;
      trained_sent    <= 1'b0;
    end else if (may_plan && choose) begin
      planned         <= 1'b1;
      planned_notice  <= choice == PLAN_NOTICE;
      if (choice != PLAN_BURST) begin
        grant_sent   <= grant;
        epoch_sent   <= epoch;
        trained_sent <= trained_here;
      end
      plan            <= choice;
      plan_header     <= {header_bits, header_check};
      plan_length     <= choice == PLAN_DATA || choice == PLAN_NOTICE ? frame_length : 7'd0;
      plan_need       <= choice != PLAN_DATA && choice != PLAN_NOTICE ? 2'd0
                       : frame_length < 7'd3 ? 2'(frame_length) : 2'd3;
      plan_sent_after <= choice == PLAN_DATA ? frame_sent + 9'(credit_units(frame_length)) : sent_count;
    end else if (starting || fifo_hold && (plan == PLAN_DATA || plan == PLAN_NOTICE)) begin
      planned        <= 1'b0;
      planned_notice <= 1'b0;
    end

  // After a reset the far end has lost this link, but its headers may still
  // say trained for a while. Bursts are sent until they say untrained, or for
  // at most 10 us if they never do.
  always_ff @(posedge clk)
    if (rst) begin
      must_train     <= 1'b1;
      untrained_seen <= 1'b0;
      train_timer    <= '0;
    end else if (must_train) begin
      train_timer <= train_timer + 1'b1;
      if (!far_trained) untrained_seen <= 1'b1;
      if (untrained_seen && far_trained || train_timer == 11'd1500) must_train <= 1'b0;
    end

  // sending
  typedef enum logic [1:0] {WORD_OTHER, WORD_HEADER, WORD_PAYLOAD, WORD_CHECK} word_kind_t;

  logic [63:0] stage_word;
  word_kind_t  stage_kind;
  logic        stage_spoil;

  // A frame starts once its first words wait in the fifo's queue, which then
  // keeps pace with one word a cycle. A frame cut by a flush reads nothing
  // more, since the flushed fifo no longer holds its words, and runs to its
  // stated length with whatever the queue shows.
  logic        words_waiting;
  logic        reading;
  logic [15:0] notice_after;

  assign words_waiting = words_ready >= plan_need;
  assign starting  = state == GAP && planned && words_waiting;

  // word_read is state == PAYLOAD && !spoiled, held in a register of its own
  // and set from the same conditions a cycle ahead, because it reaches the
  // fifo's fetch and its block RAM enables. notice_after is notice_sequence
  // + 1, formed with it, so no adder lies behind the fifo hold.
  assign word_read = reading;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (reading == (state == PAYLOAD && !spoiled)) else $error("link_tx: reading differs from its state");
      assert (notice_after == notice_sequence + 16'd1) else $error("link_tx: notice_after differs from its sequence");
    end
`endif

  always_ff @(posedge clk)
    if (rst) begin
      state            <= GAP;
      stage_word       <= '0;
      stage_kind       <= WORD_OTHER;
      stage_spoil      <= 1'b0;
      remaining        <= '0;
      payload_tail     <= 1'b0;
      burst_count      <= '0;
      sent_count       <= '0;
      sending          <= PLAN_IDLE;
      sending_notice   <= 1'b0;
      plan_length_sent <= '0;
      since_header     <= '0;
      last_was_burst   <= 1'b0;
      spoiled          <= 1'b0;
      reading          <= 1'b0;
      notice_sent      <= 1'b0;
      notice_sequence  <= '0;
      notice_after     <= 16'd1;
      notice_next      <= notice_start;
      sent_data_frame  <= 1'b0;
    end else begin
      notice_sent     <= 1'b0;
      sent_data_frame <= 1'b0;
      stage_kind      <= WORD_OTHER;
      stage_spoil     <= 1'b0;
      payload_tail    <= 1'b0;
      reading         <= 1'b0;
      if (since_header != '1) since_header <= since_header + 1'b1;
      if (plan_made) since_header <= '0;
      if (fifo_hold) begin
        sent_count  <= start_sent;
        notice_next <= notice_start;
      end
      if (fifo_hold && state != GAP && state != BURST) spoiled <= 1'b1;

      case (state)
        GAP: begin
          stage_word <= '0;
          if (starting) begin
            last_was_burst <= plan == PLAN_BURST;
            if (plan == PLAN_BURST) begin
              stage_word  <= TRAIN_WORD;
              burst_count <= 6'd1;
              state       <= BURST;
            end else begin
              stage_word       <= plan_header;
              stage_kind       <= WORD_HEADER;
              remaining        <= plan_length;
              payload_tail     <= plan_length != '0 && plan_length <= 7'd2;
              sending          <= plan;
              sending_notice   <= plan == PLAN_NOTICE;
              plan_length_sent <= plan_length;
              spoiled          <= 1'b0;
              reading          <= plan_length != '0;
              if (!fifo_hold) sent_count <= plan_sent_after;
              state            <= plan_length == '0 ? CHECK : PAYLOAD;
            end
          end
        end

        BURST: begin
          stage_word  <= burst_count == 6'd63 ? TRAIN_MARK : TRAIN_WORD;
          burst_count <= burst_count + 1'b1;
          if (burst_count == 6'd63) state <= GAP;
        end

        PAYLOAD: begin
          stage_word <= word_data;
          stage_kind <= WORD_PAYLOAD;
          remaining  <= remaining - 1'b1;
          payload_tail <= remaining == 7'd2 || remaining == 7'd3;
          reading    <= remaining != 7'd1 && !spoiled && !fifo_hold;
          if (sending == PLAN_NOTICE && remaining == plan_length_sent) begin
            notice_sequence <= word_data[63:48];
            notice_after    <= word_data[63:48] + 16'd1;
          end
          if (remaining == 7'd1) state <= CHECK;
        end

        // A frame cut short by a flush ends with a failing check word. An
        // idle frame reads nothing from the fifo, so the hold, which lasts
        // as long as a core reset, leaves it whole.
        CHECK: begin
          stage_word  <= '0;
          stage_kind  <= WORD_CHECK;
          stage_spoil    <= (spoiled || fifo_hold) && sending != PLAN_IDLE;
          sending_notice <= 1'b0;
          state          <= GAP;
          if (sending == PLAN_NOTICE && !spoiled && !fifo_hold) begin
            notice_sent <= 1'b1;
            notice_next <= notice_after;
          end
          if (sending == PLAN_DATA) sent_data_frame <= 1'b1;
        end

        default: begin
          sending_notice <= 1'b0;
          state          <= GAP;
        end
      endcase
    end

  // The crc runs a stage behind the words, with its data term registered
  // first, so the block RAM output never feeds the crc directly.
  logic [63:0] crc_word;
  word_kind_t  crc_kind;
  logic        crc_spoil;
  logic [31:0] data_term;
  logic [31:0] data_term_next;
  logic [31:0] crc_term;

  crc32_word data_crc (
    .crc_in  ('0),
    .data    (stage_word),
    .crc_out (data_term_next)
  );

  crc32_word state_crc (
    .crc_in  (crc_kind == WORD_HEADER ? 32'hFFFF_FFFF : crc),
    .data    (64'd0),
    .crc_out (crc_term)
  );

  always_ff @(posedge clk)
    if (rst) begin
      crc_word  <= '0;
      crc_kind  <= WORD_OTHER;
      crc_spoil <= 1'b0;
      data_term <= '0;
      crc       <= '0;
      tx_word   <= '0;
    end else begin
      crc_word  <= stage_word;
      crc_kind  <= stage_kind;
      crc_spoil <= stage_spoil;
      data_term <= data_term_next;
      if (crc_kind == WORD_HEADER || crc_kind == WORD_PAYLOAD) crc <= crc_term ^ data_term;
      if (crc_kind == WORD_CHECK) tx_word <= crc_spoil ? {~crc, crc} : {crc, ~crc};
      else                        tx_word <= crc_word;
    end

endmodule
