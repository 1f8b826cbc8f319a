// the watched clock toggles a flop every eight cycles and the observing domain
// counts its own cycles since the last edge; neither side needs the watched
// domain's reset, which may be held while its clock is stopped
module activity_monitor #(
  parameter int TIMEOUT_CYCLES = 94
) (
  input  logic watched_clk,

  input  logic clk,
  input  logic rst,
  output logic active
);

  localparam int COUNT_WIDTH = $clog2(TIMEOUT_CYCLES + 1);

  // power-up values instead of a reset, which may be held in the watched domain
  /* verilator lint_off PROCASSINIT */
  logic [2:0] divider = '0;
  logic       toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge watched_clk) begin
    divider <= divider + 3'd1;
    if (divider == '1) toggle <= ~toggle;
  end

  logic toggle_sync;
  logic [COUNT_WIDTH-1:0] quiet_cycles;

  // The synchronizer and toggle_seen keep following the toggle through the
  // reset. A toggle frozen at 1 by a stopped clock would otherwise pass for
  // an edge once the reset ends.
  sync_bit toggle_synchronizer (
    .clk (clk),
    .rst (1'b0),
    .in  (toggle),
    .out (toggle_sync)
  );

  /* verilator lint_off PROCASSINIT */
  logic toggle_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) toggle_seen <= toggle_sync;

  always_ff @(posedge clk)
    if (rst) begin
      quiet_cycles <= COUNT_WIDTH'(TIMEOUT_CYCLES);
      active       <= 1'b0;
    end else begin
      if (toggle_sync != toggle_seen) begin
        quiet_cycles <= '0;
        active       <= 1'b1;
      end else if (quiet_cycles != COUNT_WIDTH'(TIMEOUT_CYCLES)) begin
        quiet_cycles <= quiet_cycles + 1'b1;
      end else begin
        active <= 1'b0;
      end
    end

endmodule
