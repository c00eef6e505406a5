ctx.addClock("clk_sram", 175)
ctx.addClock("clk_codec", 125)
ctx.addClock("clk_ctrl", 33.3)
