ctx.addClock("rx_sclk", 150)
ctx.addClock("tx_sclk", 150)
ctx.addClock("core_clk", 93.75)
