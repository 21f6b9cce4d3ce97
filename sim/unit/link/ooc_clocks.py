# nextpnr pre-pack script: link and array clocks a third above their operating rates
ctx.addClock("clk", 160)
ctx.addClock("clk_a", 133)
ctx.addClock("c40", 53.3)
ctx.addClock("c40_a", 53.3)
