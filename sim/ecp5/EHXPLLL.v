`timescale 1ps/1ps
// Measures CLKI over four cycles, then runs CLKOP at CLKI x CLKFB_DIV /
// CLKI_DIV (feedback from CLKOP) and the other outputs from the implied VCO.
// Each output starts (CPHASE - DIV + 1 + FPHASE / 8) VCO cycles after lock.
module EHXPLLL (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  real    input_period;
  real    vco_period;
  time    last_rise;
  integer rises;
  reg     running;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'd0;
    rises = 0;
    last_rise = 0;
    running = 1'b0;
    if (FEEDBK_PATH != "CLKOP") begin
      $display("EHXPLLL model: feedback %s not modelled", FEEDBK_PATH);
      $finish;
    end
  end

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      rises = 0;
      running = 1'b0;
      LOCK = 1'b0;
    end else begin
      if (rises > 0) input_period = $time - last_rise;
      last_rise = $time;
      if (rises < 4) rises = rises + 1;
      if (rises == 4 && !running) begin
        vco_period = input_period * CLKI_DIV / CLKFB_DIV / CLKOP_DIV;
        running = 1'b1;
        LOCK = 1'b1;
      end
    end

  task automatic run_output(input integer divider, input integer cphase, input integer fphase,
                            input integer which);
    real half;
    real start;
    begin
      half = vco_period * divider / 2.0;
      start = vco_period * (cphase - divider + 1 + fphase / 8.0);
      if (start < 0) start = start + 2.0 * half;
      #(start);
      while (running) begin
        case (which)
          0: CLKOP = ~CLKOP;
          1: CLKOS = ~CLKOS;
          2: CLKOS2 = ~CLKOS2;
          default: CLKOS3 = ~CLKOS3;
        endcase
        #(half);
      end
      case (which)
        0: CLKOP = 1'b0;
        1: CLKOS = 1'b0;
        2: CLKOS2 = 1'b0;
        default: CLKOS3 = 1'b0;
      endcase
    end
  endtask

  always @(posedge running) begin
    fork
      if (CLKOP_ENABLE == "ENABLED") run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
      if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
      if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
      if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
    join
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
