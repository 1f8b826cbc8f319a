// Empty declarations of the ECP5 primitives that the RTL instantiates, read
// before the RTL because read_slang must see every parameter of a module it
// elaborates. synth_ecp5 keeps them as its own cells.

// declarations only, so nothing in them is driven or used
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNDRIVEN */

(* blackbox *)
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module ECLKSYNCB (
  input ECLKI, STOP,
  output ECLKO
);
endmodule

(* blackbox *)
module ECLKBRIDGECS (
  input CLK0, CLK1, SEL,
  output ECSOUT
);
endmodule

(* blackbox *)
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input CLKI, RST, ALIGNWD,
  output CDIVX
);
endmodule

(* blackbox *)
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input SCLK, ECLK, RST, D3, D2, D1, D0,
  output Q
);
endmodule

(* blackbox *)
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input D, SCLK, ECLK, RST, ALIGNWD,
  output Q0, Q1, Q2, Q3
);
endmodule

(* blackbox *)
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input A, LOADN, MOVE, DIRECTION,
  output Z, CFLAG
);
endmodule

(* blackbox *)
module DDRDLLA #(
  parameter FORCE_MAX_DELAY = "NO",
  parameter GSR = "ENABLED"
) (
  input CLK, RST, UDDCNTLN, FREEZE,
  output DDRDEL, LOCK, DCNTL7, DCNTL6, DCNTL5, DCNTL4, DCNTL3, DCNTL2, DCNTL1, DCNTL0
);
endmodule

(* blackbox *)
module DLLDELD (
  input A, DDRDEL, LOADN, MOVE, DIRECTION,
  output Z, CFLAG
);
endmodule
