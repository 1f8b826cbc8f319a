# the egress units run in core_clk, 93.75 MHz in the device, and alone must reach 125 MHz
ctx.addClock("clk", 125)

# core_status also counts frames in rx_sclk
if "rx_clk" in ctx.nets:
    ctx.addClock("rx_clk", 150)
