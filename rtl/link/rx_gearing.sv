// unused primitive outputs are left open
/* verilator lint_off PINCONNECTEMPTY */
module rx_gearing (
  input  logic        rx_clk,
  input  logic [15:0] rx_data,

  // start-up sequence, in core_clk
  input  logic        control_clk,
  input  logic        control_rst,
  input  logic        restart,
  input  logic        domain_rst,
  output logic        ready,

  // rx_sclk side
  output logic        sclk,
  output logic [63:0] word,
  input  logic [15:0] delay_load_n,
  input  logic [15:0] delay_move,
  input  logic [15:0] align_word
);

  logic eclk;
  logic divider_rst;
  logic gearing_rst;
  logic stop;

  // The forwarded clock drives the edge clock directly. nextpnr-ecp5 has no
  // DLLDELD cell and cannot route a DELAYF output to ECLKSYNCB, so the
  // quarter-period shift is left to the eye search on the data lanes.
  ECLKSYNCB edge_sync (
    .ECLKI (rx_clk),
    .STOP  (stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // lanes
  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) data_delay (
      .A         (rx_data[lane]),
      .LOADN     (delay_load_n[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (1'b0),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX2F deserializer (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (gearing_rst),
      .ALIGNWD (align_word[lane]),
      .Q0      (word[4*lane]),
      .Q1      (word[4*lane + 1]),
      .Q2      (word[4*lane + 2]),
      .Q3      (word[4*lane + 3])
    );
  end

  // Start-up: release the divider while the edge clock is stopped, so that
  // sclk starts in a known phase of eclk.
  typedef enum logic [2:0] {RESET, STOPPING, DIVIDING, STARTING, READY} state_t;

  state_t     state;
  logic [4:0] count;

  always_ff @(posedge control_clk)
    if (control_rst || restart) begin
      state <= RESET;
      count <= '0;
    end else begin
      count <= count + 1'b1;
      case (state)
        RESET:    if (count == '1) begin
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
        READY:    ;
        default:  state <= RESET;
      endcase
    end

  assign stop        = state == STOPPING || state == DIVIDING;
  assign divider_rst = state == RESET || state == STOPPING;
  assign gearing_rst = state != READY || domain_rst;
  assign ready       = state == READY;

endmodule
