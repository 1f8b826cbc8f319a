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
  logic starting;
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
    logic       delayed;
    logic [3:0] nibble;
    logic       lane_rst;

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
      .RST     (lane_rst),
      .ALIGNWD (align_word[lane]),
      .Q0      (nibble[0]),
      .Q1      (nibble[1]),
      .Q2      (nibble[2]),
      .Q3      (nibble[3])
    );

    // The IOLOGIC outputs feed only a register, so the long route from
    // the pin and the trainer's logic fall in different cycles.
    always_ff @(posedge sclk) word[4*lane +: 4] <= nibble;

    // Each lane takes the domain reset into a register of its own, so no
    // single net runs to every IOLOGIC of the bank. The keep stops yosys
    // from merging the 16 registers.
    (* keep *) always_ff @(posedge sclk or posedge starting)
      if (starting) lane_rst <= 1'b1;
      else          lane_rst <= domain_rst;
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
  assign ready       = state == READY;

  always_ff @(posedge control_clk) starting <= state != READY;

endmodule
