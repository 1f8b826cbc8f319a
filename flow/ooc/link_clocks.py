ctx.addClock("rx_sclk", 150)
ctx.addClock("tx_sclk", 150)
# core_clk runs at 93.75 MHz in the device, the core side alone must reach 125 MHz
ctx.addClock("core_clk", 125)
