module lane_trainer #(
  parameter int LANES  = 16,
  parameter int TAPS   = 128,
  parameter int WINDOW = 128,
  parameter int RUN    = 48,
  parameter int SETTLE = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [4*LANES-1:0] nibbles,

  output logic [LANES-1:0]   delay_load_n,
  output logic [LANES-1:0]   delay_move,
  output logic [LANES-1:0]   align_word,
  output logic [LANES-1:0]   done,
  output logic [LANES-1:0]   failed
);

  localparam int TAP_WIDTH    = $clog2(TAPS);
  localparam int LENGTH_WIDTH = $clog2(TAPS + 1);
  localparam int COUNT_WIDTH  = $clog2(WINDOW > SETTLE ? WINDOW : SETTLE);
  localparam int RUN_BITS     = $clog2(RUN + 1) > 4 ? $clog2(RUN + 1) : 4;
  localparam int RUN_WIDTH    = RUN_BITS > $clog2(SETTLE) ? RUN_BITS : $clog2(SETTLE);

  // Scan timing shared by every lane. The eye scan and the return to the
  // centre take the same cycles on every lane, so one sequencer steps all
  // delay lines and each lane only keeps its own eye and its word alignment.
  typedef enum logic [2:0] {
    LOAD, SETTLE_SCAN, OBSERVE, STEP, CHOOSE, LOAD_CENTRE, STEP_CENTRE, FINISHED
  } scan_t;

  scan_t                  scan;
  logic [COUNT_WIDTH-1:0] count;
  logic [TAP_WIDTH-1:0]   tap;
  logic                   load_n;
  logic                   move;

  always_ff @(posedge clk)
    if (rst) begin
      scan   <= LOAD;
      count  <= '0;
      tap    <= '0;
      load_n <= 1'b0;
      move   <= 1'b0;
    end else begin
      count <= count + 1'b1;
      case (scan)
        LOAD: begin
          load_n <= 1'b0;
          if (count == 3) begin
            load_n <= 1'b1;
            count  <= '0;
            scan   <= SETTLE_SCAN;
          end
        end

        SETTLE_SCAN:
          if (count == COUNT_WIDTH'(SETTLE - 1)) begin
            count <= '0;
            scan  <= OBSERVE;
          end

        OBSERVE:
          if (count == COUNT_WIDTH'(WINDOW - 1)) begin
            count <= '0;
            scan  <= tap == TAP_WIDTH'(TAPS - 1) ? CHOOSE : STEP;
          end

        STEP: begin
          move <= count < 2;
          if (count == 3) begin
            tap   <= tap + 1'b1;
            count <= '0;
            scan  <= SETTLE_SCAN;
          end
        end

        // during the return the tap numbers the step in progress
        CHOOSE: begin
          count <= '0;
          tap   <= '0;
          scan  <= LOAD_CENTRE;
        end

        LOAD_CENTRE: begin
          load_n <= 1'b0;
          if (count == 3) begin
            load_n <= 1'b1;
            count  <= '0;
            tap    <= tap + 1'b1;
            scan   <= STEP_CENTRE;
          end
        end

        STEP_CENTRE: begin
          move <= count < 2;
          if (count == 3) begin
            tap   <= tap + 1'b1;
            count <= '0;
            if (&tap) scan <= FINISHED;
          end
        end

        default: count <= '0;
      endcase
    end

  logic settling;
  logic observing;
  logic window_end;
  logic choosing;
  logic centre_end;

  assign settling   = scan == SETTLE_SCAN;
  assign observing  = scan == OBSERVE;

  // The end of a window is registered a cycle ahead, since it reaches the
  // window decision of every lane.
  always_ff @(posedge clk)
    if (rst) window_end <= 1'b0;
    else     window_end <= observing && count == COUNT_WIDTH'(WINDOW - 2);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (window_end == (observing && count == COUNT_WIDTH'(WINDOW - 1))) else $error("lane_trainer: window_end out of step");
`endif

  assign choosing = scan == CHOOSE;

  // The end of each step of the return is registered a cycle ahead as well.
  // The count never leaves 2 in those states other than by counting.
  always_ff @(posedge clk)
    if (rst) centre_end <= 1'b0;
    else     centre_end <= (scan == LOAD_CENTRE || scan == STEP_CENTRE) && count == 2;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (centre_end == ((scan == LOAD_CENTRE || scan == STEP_CENTRE) && count == 3))
        else $error("lane_trainer: centre_end out of step");
`endif

  // lanes
  typedef enum logic [2:0] {SCAN, CENTRE, SETTLE_ALIGN, ALIGN, SLIP, DONE, FAIL} lane_t;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    lane_t                   state;
    logic [3:0]              nibble;
    logic [3:0]              observed;
    logic [RUN_WIDTH-1:0]    run;
    logic                    counting;
    logic                    stable;
    logic [LENGTH_WIDTH-1:0] good_length;
    logic [LENGTH_WIDTH-1:0] best_length;
    logic                    leading;
    logic [TAP_WIDTH-1:0]    best_end;
    logic [TAP_WIDTH-1:0]    best_half;
    logic [TAP_WIDTH-1:0]    centre;
    logic                    at_centre;
    logic [2:0]              slips;
    logic                    one_hot;
    logic                    repeated;
    logic                    run_marked;
    logic                    even;
    logic                    run_at_3;
    logic                    run_at_8;
    logic                    run_settled;

    assign nibble  = nibbles[4*lane +: 4];
    assign one_hot = nibble == 4'b0001 || nibble == 4'b0010 || nibble == 4'b0100 || nibble == 4'b1000;
    assign centre  = best_end - best_half;

    // The lane judges each nibble a cycle after it arrives, from registers,
    // so the route from the gearing and the lane's decisions fall in
    // different cycles. observed is the nibble that repeated describes.
    always_ff @(posedge clk) begin
      observed <= nibble;
      repeated <= one_hot && nibble == observed;
    end

    // When run_at_8 rises, observed already holds the nibble after the run,
    // which may be the first of the marker. The word boundary is therefore
    // judged on the last nibble counted, kept here a cycle longer.
    always_ff @(posedge clk) run_marked <= observed == 4'b0001;

    // The run counter also times the settling and the slips of the word
    // alignment. In the scan it may wrap once stable is set.
    always_comb
      case (state)
        SCAN:         counting = observing && repeated;
        SETTLE_ALIGN: counting = !run_settled;
        ALIGN:        counting = repeated && !run_at_8;
        SLIP:         counting = !run_at_3;
        default:      counting = 1'b0;
      endcase

    always_ff @(posedge clk)
      if (rst) run <= '0;
      else     run <= counting ? run + 1'b1 : '0;

    // the run ends that the state reads, a cycle ahead of the count
    always_ff @(posedge clk)
      if (rst) begin
        run_at_3    <= 1'b0;
        run_at_8    <= 1'b0;
        run_settled <= 1'b0;
      end else begin
        run_at_3    <= counting && run == 2;
        run_at_8    <= counting && run == 7;
        run_settled <= counting && run == RUN_WIDTH'(SETTLE - 2);
      end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst)
        assert (run_at_3 == (run == 3) && run_at_8 == (run == 8) && run_settled == (run == RUN_WIDTH'(SETTLE - 1)))
          else $error("lane_trainer: run flags out of step, run %0d", run);
`endif

    // The tap holds for the four cycles of a step, so the centre is compared
    // a cycle ahead of its use.
    always_ff @(posedge clk)
      at_centre <= tap == centre;

    // The window lengths change only at the end of a window, so their
    // comparison is registered in the cycles between.
    always_ff @(posedge clk)
      if (rst) even <= 1'b1;
      else     even <= good_length == best_length;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && window_end)
        assert (even == (good_length == best_length)) else $error("lane_trainer: even out of step");
`endif

    always_ff @(posedge clk)
      if (rst) begin
        state       <= SCAN;
        stable      <= 1'b0;
        good_length <= '0;
        best_length <= '0;
        leading     <= 1'b0;
        best_end    <= '0;
        best_half   <= '0;
        slips       <= '0;
      end else begin
        case (state)

          // A tap is good when it shows a long run of one training nibble.
          // Once the current window of good taps is as wide as the best, it
          // leads for as long as it grows.
          SCAN: begin
            if (settling) stable <= 1'b0;
            if (observing && run == RUN_WIDTH'(RUN)) stable <= 1'b1;
            if (window_end) begin
              if (stable) begin
                good_length <= good_length + 1'b1;
                if (leading || even) begin
                  leading     <= 1'b1;
                  best_length <= good_length + 1'b1;
                  best_end    <= tap;
                  best_half   <= TAP_WIDTH'(good_length >> 1);
                end
              end else begin
                good_length <= '0;
                leading     <= 1'b0;
              end
            end
            if (choosing) state <= best_length == '0 ? FAIL : CENTRE;
          end

          // the lane leaves the shared return at the centre of its window
          CENTRE:
            if (centre_end && at_centre) state <= SETTLE_ALIGN;

          // word boundary: the training nibble must read 4'b0001
          SETTLE_ALIGN:
            if (run_settled) state <= ALIGN;

          ALIGN:
            if (run_at_8) begin
              if (run_marked) state <= DONE;
              else if (slips == 3'd7) state <= FAIL;
              else begin
                slips <= slips + 1'b1;
                state <= SLIP;
              end
            end

          SLIP:
            if (run_at_3) state <= SETTLE_ALIGN;

          default: ;
        endcase
      end

    // the shared delay controls reach only the lanes still following them
    logic following;
    logic slipping;

    assign following          = state == SCAN || state == CENTRE;
    assign slipping           = state == SLIP && (run == 1 || run == 2);
    assign delay_load_n[lane] = load_n || !following;
    assign delay_move[lane]   = move && following;
    assign align_word[lane]   = slipping;
    assign done[lane]         = state == DONE;
    assign failed[lane]       = state == FAIL;
  end

endmodule
