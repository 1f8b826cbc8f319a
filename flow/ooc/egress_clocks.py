# the egress units run in core_clk, 93.75 MHz in the device, and alone must reach 125 MHz
ctx.addClock("clk", 125)
