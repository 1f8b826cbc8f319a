module credit_control
  import c2r_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             board_rst,

  // last good host header, rx_sclk
  input  logic             rx_clk,
  input  logic             rx_rst,
  input  logic             far_update,
  input  logic [3:0]       far_epoch,
  input  logic [8:0]       far_grant,
  input  logic [8:0]       far_sent,
  input  logic [8:0]       far_received,
  input  logic             far_trained,

  // ingress fifo, read side
  input  logic             ingress_flushing,
  input  logic             pair_taken,
  input  logic [1:0]       pair_taken_units,
  input  logic             ingress_enable,

  // work behind the fifo
  input  logic [12:0]      work_backlog,
  input  logic [5:0]       work_cost,
  input  logic signed [7:0] work_step,
  input  logic [13:0]      work_section_words,
  input  logic [15:0]      batch_words_left,
  input  logic             work_waiting,

  // egress fifo, write side
  input  logic             egress_flushing,
  output logic             units_restart,
  input  logic [8:0]       units_written,
  output logic             egress_credit,

  output logic             host_trained,
  output logic [3:0]       epoch,
  output logic [8:0]       grant,
  output logic [2:0][31:0] words
);

  localparam logic [8:0] WINDOW = 9'(INGRESS_WINDOW_UNITS);
  localparam int UNIT_PAIRS = CREDIT_UNIT_WORDS / 2;
  localparam logic [8:0] EGRESS_MARGIN_UNITS = 9'd5;

  // card epoch
  // The epoch starts from its configuration value, keeps it through every
  // reset and steps as each core reset ends, so the host sees every core
  // reset. The initial values are the bitstream's, hence the waiver.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] epoch_count = '0;
  logic       rst_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    rst_seen <= rst;
    if (rst_seen && !rst) epoch_count <= epoch_count + 4'd1;
  end

  assign epoch = epoch_count;

  // host values
  // The crossing's core side is held in reset through an ingress flush, so a
  // value sampled before the flush never arrives after it.
  logic [3:0] host_epoch;
  logic [8:0] host_grant, host_sent, host_received;
  logic       host_update, host_receiver_trained, far_valid, host_valid;

  // the receiver's fields hold reset values until its first good frame
  always_ff @(posedge rx_clk)
    if (rx_rst)          far_valid <= 1'b0;
    else if (far_update) far_valid <= 1'b1;

  cdc_value #(.WIDTH(33)) host_crossing (
    .source_clk         (rx_clk),
    .source_value       ({far_valid, far_epoch, far_grant, far_sent, far_received, far_trained}),
    .destination_clk    (clk),
    .destination_rst    (rst || ingress_flushing),
    .destination_value  ({host_valid, host_epoch, host_grant, host_sent, host_received, host_receiver_trained}),
    .destination_update (host_update)
  );

  // S + W - R and R - S are loaded with the counts, so the grant and the
  // work gate add no more than three terms
  logic       counts_valid, egress_valid;
  logic [8:0] sent_count, received_count, egress_grant, freed;
  logic [8:0] limit, spent;

  always_ff @(posedge clk)
    if (rst) begin
      counts_valid   <= 1'b0;
      egress_valid   <= 1'b0;
      sent_count     <= '0;
      received_count <= '0;
      limit          <= WINDOW;
      spent          <= '0;
      egress_grant   <= '0;
    end else begin
      if (ingress_flushing) counts_valid <= 1'b0;
      else if (host_update && host_valid && host_epoch == epoch) begin
        counts_valid   <= 1'b1;
        sent_count     <= host_sent;
        received_count <= host_received;
        limit          <= host_sent + WINDOW - host_received;
        spent          <= host_received - host_sent;
      end
      if (host_update && host_valid && host_epoch == epoch) begin
        egress_valid <= 1'b1;
        egress_grant <= host_grant;
      end

    end

  // The host's receiver state outlives rx and core resets, so the egress keeps
  // sending while the ingress retrains and a core reset retrains neither link.
  // Only the board reset, which restarts the egress too, clears it.
  /* verilator lint_off PROCASSINIT */
  logic receiver_trained = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (board_rst)                      receiver_trained <= 1'b0;
    else if (host_update && host_valid) receiver_trained <= host_receiver_trained;

  assign host_trained = receiver_trained;

  // units freed from the ingress fifo
  // pair_taken comes a cycle after the parser's take, from the core's
  // register of it, so a unit stays outstanding for one cycle more.
  always_ff @(posedge clk)
    if (rst || ingress_flushing) freed <= '0;
    else if (pair_taken)         freed <= freed + 9'(pair_taken_units);

  // ingress grant, target S + W - (R - F)
  logic [8:0] ahead;
  logic [8:0] outstanding, queued_units;

  assign ahead = limit + freed - grant;

  // outstanding counts units granted and neither freed nor lost, after one
  // more unit; queued counts the units known to be in the fifo
  assign outstanding  = grant + 9'd1 + spent - freed;
  assign queued_units = received_count - freed;

  // work gate, three register stages
  logic [8:0]         outstanding_pairs, queued_pairs;
  logic [13:0]        section_pairs;
  logic [5:0]         cost;
  logic [14:0]        backlog_quarters;
  logic [15:0]        batch_pairs, batch_pairs_before;
  logic signed [21:0] section_credit;

  // the parser registers 4 - cost beside the cost, so the product has a
  // register on each operand and no adder on either side

  always_ff @(posedge clk) begin
    outstanding_pairs <= outstanding > WINDOW + 9'd1 ? 9'(UNIT_PAIRS * (INGRESS_WINDOW_UNITS + 1))
                                                     : 9'(outstanding * 9'(UNIT_PAIRS));
    queued_pairs      <= queued_units > WINDOW ? 9'(UNIT_PAIRS * INGRESS_WINDOW_UNITS)
                                               : 9'(queued_units * 9'(UNIT_PAIRS));
    section_pairs     <= work_section_words;
    cost              <= work_cost;
    backlog_quarters  <= {work_backlog, 2'b00};
    batch_pairs       <= batch_words_left;
    // the parser registers its section's words and cost, so the batch's
    // words left are compared a cycle late to match
    batch_pairs_before <= batch_pairs;
    section_credit    <= signed'({1'b0, work_section_words}) * work_step;
  end

  // The gate asks for Q + c(n) <= 94 cycles, in quarters. Inside the section
  // that is n times the cost against 376 - Q. Past its end it is 4n against
  // the same room less the section's price plus four for each of its pairs.
  // Both rooms are registered from values that do not follow the grant, so
  // only a product and a compare lie between a grant and the gate.
  localparam logic signed [21:0] GATE_QUARTERS = 22'(4 * WORK_GATE_CYCLES);

  logic [15:0]        granted_whole;
  logic               granted_over;
  logic [10:0]        granted_quarters;
  logic signed [21:0] whole_room, over_room;
  logic [14:0]        backlog_delayed;
  logic               batch_known, batch_covered, last_section, starved, stuck;

  always_ff @(posedge clk) begin
    granted_whole    <= 16'(outstanding_pairs) * 16'(cost);
    granted_over     <= 14'(outstanding_pairs) > section_pairs;
    granted_quarters <= {outstanding_pairs, 2'b00};
    whole_room       <= GATE_QUARTERS - signed'(22'(backlog_quarters));
    over_room        <= GATE_QUARTERS - signed'(22'(backlog_quarters)) + section_credit;
    backlog_delayed  <= backlog_quarters;
    batch_known      <= batch_pairs != '0;
    batch_covered    <= 16'(outstanding_pairs) >= batch_pairs;
    last_section     <= 16'(section_pairs) >= batch_pairs_before;
    starved          <= queued_units == '0 && grant - sent_count < 9'd2;
    stuck            <= work_waiting;
  end

  // A unit that may hold a batch's last word waits until the parser is in the
  // batch's last section, because only that section's cost is known. Words of
  // a batch whose header is still unread are taken at one cycle. Once the fifo
  // is empty and the host holds less than a two-unit frame of credit, the unit
  // follows the queued work alone, because the parser may need its first
  // words to reach the last section and the host may need it to send at all.
  // A stuck backlog opens that gate too, because slices that wait in the
  // lanes for rows still to come cannot be shortened by holding the unit.
  logic gate_open, priced_in;

  assign priced_in = granted_over ? signed'(22'(granted_quarters)) <= over_room
                                 : signed'(22'(granted_whole)) <= whole_room;

  always_ff @(posedge clk)
    gate_open <= batch_known && !batch_covered
              || starved && (backlog_quarters <= 15'(4 * WORK_GATE_CYCLES) || stuck)
              || (!batch_known || last_section) && priced_in;

  // queued work for the status word, two stages behind the counts
  logic [15:0] present_whole, section_price;
  logic        present_over;
  logic [10:0] present_later;
  logic [16:0] present_work;

  always_ff @(posedge clk) begin
    present_whole <= 16'(queued_pairs) * 16'(cost);
    section_price <= 16'(section_pairs) * 16'(cost);
    present_over  <= 14'(queued_pairs) > section_pairs;
    present_later <= {queued_pairs - 9'(section_pairs), 2'b00};
    present_work  <= 17'(backlog_delayed) + (present_over ? 17'(section_price) + 17'(present_later) : 17'(present_whole));
  end

  // One unit at a time, four cycles apart, so the gate always sees the last
  // raise. The distance to the target is registered, so it is a cycle old. A
  // count update can lower the target, so no unit is granted in the cycle
  // after one.
  logic [1:0] pace;
  logic       room, counts_moved;

  always_ff @(posedge clk) begin
    room         <= ahead != '0 && ahead <= WINDOW;
    counts_moved <= !ingress_flushing && host_update && host_valid && host_epoch == epoch;
  end

  always_ff @(posedge clk)
    if (rst) begin
      grant <= '0;
      pace  <= '0;
    end else if (pace != '0) begin
      pace <= pace - 2'd1;
    end else if (counts_valid && !counts_moved && !ingress_flushing && ingress_enable && gate_open && room) begin
      grant <= grant + 9'd1;
      pace  <= 2'd3;
    end

  // egress credit against the units cut into frames
  // The margin covers the open frame, a frame closed in the last cycle and the
  // first words of the next, none of which units_written counts yet.
  logic [8:0] egress_ahead;

  assign egress_ahead = egress_grant - units_written;

  always_ff @(posedge clk)
    if (rst) egress_credit <= 1'b0;
    else     egress_credit <= egress_valid && egress_ahead >= EGRESS_MARGIN_UNITS;

  // the fifo keeps its unit count through a tx flush and clears it only in
  // the flush of a core reset
  logic restart_pending;

  always_ff @(posedge clk)
    if (rst)                   restart_pending <= 1'b1;
    else if (!egress_flushing) restart_pending <= 1'b0;

  assign units_restart = restart_pending;

  // status
  assign words[0] = {epoch, 3'd0, sent_count, 7'd0, grant};
  assign words[1] = {egress_valid ? epoch : 4'd0, 3'd0, units_written, 7'd0, egress_grant};

  always_ff @(posedge clk)
    words[2] <= {16'd0, 16'((present_work + 17'd3) >> 2)};

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) assert (work_step == 8'sd4 - signed'({2'b00, work_cost}))
      else $error("credit_control: work step apart from the work cost");
`endif

endmodule
