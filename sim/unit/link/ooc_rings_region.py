# nextpnr pre-place script: the side's receivers in a strip along the left edge, next to
# bank 6, and its rings with the array timebase in the middle of the die, where they sit
# beside the demultiplexer in the full design. Cells that packing made up for carry
# chains follow their chain.
ctx.createRectangularRegion("left", 2, 2, 40, 93)
ctx.createRectangularRegion("middle", 52, 2, 72, 93)
for name, cell in ctx.cells:
    if name.startswith("u_side."):
        ctx.constrainCellToRegion(name, "left")
    elif name.startswith("g_ring[") or name.startswith("u_time."):
        ctx.constrainCellToRegion(name, "middle")
