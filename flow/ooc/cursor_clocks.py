# core_clk runs at 93.75 MHz in the device, the unit alone must reach 125 MHz
ctx.addClock("core_clk", 125)
