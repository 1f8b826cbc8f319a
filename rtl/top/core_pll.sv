module core_pll (
  input  logic ref_clk,
  input  logic rst,
  output logic core_clk,
  output logic locked
);

  logic [5:0] spare;

  // 25 MHz / 4 x 15 with CLKOP / 6 in the loop: PFD 6.25 MHz, VCO 562.5 MHz
  EHXPLLL #(
    .CLKI_DIV     (4),
    .CLKFB_DIV    (15),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll (
    .CLKI         (ref_clk),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (rst),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (spare[0]),
    .CLKOS2       (spare[1]),
    .CLKOS3       (spare[2]),
    .LOCK         (locked),
    .INTLOCK      (spare[3]),
    .REFCLK       (spare[4]),
    .CLKINTFB     (spare[5])
  );

  logic unused;
  assign unused = ^spare;

endmodule
