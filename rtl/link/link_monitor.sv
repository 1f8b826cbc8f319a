module link_monitor #(
  parameter int CLOCK_TIMEOUT  = 94,
  parameter int FRAME_TIMEOUT  = 375,
  parameter int CLOCK_RESTART  = 94,
  parameter int LANE_RESTART   = 16
) (
  input  logic clk,
  input  logic rst,

  input  logic rx_sclk,
  input  logic rx_lane_failed,
  input  logic rx_good_toggle,
  input  logic rx_trained,
  input  logic rx_in_reset,

  output logic rx_reset,
  output logic gearing_restart,
  output logic clock_active,
  output logic trained,
  output logic link_up,
  output logic failure_clock,
  output logic failure_lane
);

  activity_monitor #(.TIMEOUT_CYCLES(CLOCK_TIMEOUT)) activity (
    .watched_clk (rx_sclk),
    .clk         (clk),
    .rst         (rst),
    .active      (clock_active)
  );

  logic lane_failed_sync;
  logic good_toggle_sync;
  logic good_toggle_seen;

  sync_bit lane_failed_synchronizer (
    .clk (clk),
    .rst (rst),
    .in  (rx_lane_failed),
    .out (lane_failed_sync)
  );

  sync_bit good_toggle_synchronizer (
    .clk (clk),
    .rst (rst),
    .in  (rx_good_toggle),
    .out (good_toggle_sync)
  );

  sync_bit trained_synchronizer (
    .clk (clk),
    .rst (rst),
    .in  (rx_trained),
    .out (trained)
  );

  // The rx domain may be held by another source, such as CONTROL rx_reset.
  // The link then only has to train again, and nothing is reported.
  logic rx_in_reset_sync;

  sync_bit rx_reset_synchronizer (
    .clk (clk),
    .rst (rst),
    .in  (rx_in_reset),
    .out (rx_in_reset_sync)
  );

  typedef enum logic [1:0] {HELD, TRAINING, UP} state_t;

  state_t     state;
  logic [6:0] restart_target;
  logic [6:0] running_cycles;
  logic [8:0] quiet_cycles;
  logic       clock_lost;
  logic       lane_lost;

  assign clock_lost = !clock_active;
  assign lane_lost  = lane_failed_sync
                   || state == UP && quiet_cycles == 9'(FRAME_TIMEOUT);

  always_ff @(posedge clk)
    if (rst) begin
      state            <= HELD;
      restart_target   <= 7'(CLOCK_RESTART);
      running_cycles   <= '0;
      quiet_cycles     <= '0;
      good_toggle_seen <= 1'b0;
      failure_clock    <= 1'b0;
      failure_lane     <= 1'b0;
    end else begin
      failure_clock    <= 1'b0;
      failure_lane     <= 1'b0;
      good_toggle_seen <= good_toggle_sync;

      if (state != UP || good_toggle_sync != good_toggle_seen) quiet_cycles <= '0;
      else if (quiet_cycles != 9'(FRAME_TIMEOUT)) quiet_cycles <= quiet_cycles + 1'b1;

      case (state)
        // held until the forwarded clock has run long enough
        HELD: begin
          running_cycles <= clock_active ? running_cycles + 1'b1 : '0;
          if (clock_active && running_cycles == restart_target) state <= TRAINING;
        end

        TRAINING, UP: begin
          running_cycles <= '0;
          if (state == TRAINING && trained) state <= UP;
          if (clock_lost) begin
            failure_clock  <= 1'b1;
            restart_target <= 7'(CLOCK_RESTART);
            state          <= HELD;
          end else if (rx_in_reset_sync) begin
            state <= TRAINING;
          end else if (lane_lost) begin
            failure_lane   <= 1'b1;
            restart_target <= 7'(LANE_RESTART);
            state          <= HELD;
          end
        end

        default: state <= HELD;
      endcase
    end

  assign rx_reset        = state == HELD;
  assign gearing_restart = failure_clock;
  assign link_up  = state == UP;

endmodule
