// Lanes 0 to 6 sit in bank 2 and the clock and lanes 7 to 15 in bank 3. The
// pll output enters the edge clock bridge ahead of its ECLKSYNCB, because
// nextpnr-ecp5 routes the bridge only from a pll, and the one bridged edge
// clock then serves both banks.
// unused primitive outputs are left open
/* verilator lint_off PINCONNECTEMPTY */
module tx_gearing (
  input  logic        ref_clk,

  // start-up sequence, in core_clk
  input  logic        control_clk,
  input  logic        control_rst,
  input  logic        domain_rst,
  output logic        ready,

  // tx_sclk side
  output logic        sclk,
  input  logic [63:0] word,

  output logic        tx_clk,
  output logic [15:0] tx_data
);

  logic pll_clk;
  logic pll_lock;
  logic eclk;
  logic pll_rst;
  logic divider_rst;
  logic starting;
  logic stop;

  // 25 MHz x 12, VCO 600 MHz
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (12),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll (
    .CLKI         (ref_clk),
    .CLKFB        (pll_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  logic bridged_clk;

  ECLKBRIDGECS bridge (
    .CLK0   (pll_clk),
    .CLK1   (pll_clk),
    .SEL    (1'b0),
    .ECSOUT (bridged_clk)
  );

  ECLKSYNCB edge_sync (
    .ECLKI (bridged_clk),
    .STOP  (stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // Each serializer takes the domain reset into a register of its own, so
  // no single net runs to every IOLOGIC of both banks. The keep stops yosys
  // from merging the 17 registers.
  logic [16:0] lane_rst;

  for (genvar lane = 0; lane < 17; lane++) begin : lane_resets
    (* keep *) always_ff @(posedge sclk or posedge starting)
      if (starting) lane_rst[lane] <= 1'b1;
      else          lane_rst[lane] <= domain_rst;
  end

  // lanes and the forwarded clock, sent edge aligned with the data
  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    ODDRX2F serializer (
      .SCLK (sclk),
      .ECLK (eclk),
      .RST  (lane_rst[lane]),
      .D0   (word[4*lane]),
      .D1   (word[4*lane + 1]),
      .D2   (word[4*lane + 2]),
      .D3   (word[4*lane + 3]),
      .Q    (tx_data[lane])
    );
  end

  ODDRX2F clock_serializer (
    .SCLK (sclk),
    .ECLK (eclk),
    .RST  (lane_rst[16]),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (tx_clk)
  );

  // start-up as in the receiver, after the pll has locked
  typedef enum logic [2:0] {RESET, LOCKING, STOPPING, DIVIDING, STARTING, READY} state_t;

  state_t     state;
  logic [4:0] count;
  logic       lock_sync;

  sync_bit lock_synchronizer (
    .clk (control_clk),
    .rst (control_rst),
    .in  (pll_lock),
    .out (lock_sync)
  );

  always_ff @(posedge control_clk)
    if (control_rst) begin
      state <= RESET;
      count <= '0;
    end else begin
      count <= count + 1'b1;
      case (state)
        RESET:    if (count == '1) state <= LOCKING;
        LOCKING:  if (lock_sync) begin
                    state <= STOPPING;
                    count <= '0;
                  end
        STOPPING: if (count == 5'd7) begin
                    state <= DIVIDING;
                    count <= '0;
                  end
        DIVIDING: if (count == 5'd7) begin
                    state <= STARTING;
                    count <= '0;
                  end
        STARTING: if (count == 5'd7) state <= READY;
        READY:    if (!lock_sync) begin
                    state <= RESET;
                    count <= '0;
                  end
        default:  state <= RESET;
      endcase
    end

  assign pll_rst     = state == RESET;
  assign stop        = state == STOPPING || state == DIVIDING;
  assign divider_rst = state == RESET || state == LOCKING || state == STOPPING;
  assign ready       = state == READY;

  always_ff @(posedge control_clk) starting <= state != READY;

endmodule
