# nextpnr-ecp5 --pre-place script: the full design's floorplan.
#
# The multipliers sit in three rows (y = 10, 34 and 58), 28 per row left of the centre
# spine (x 4 to 63) and 24 right of it (x 69 to 119). Each lane takes one half of the
# die, lane 1 the right half, whose 72 sites are exactly its own, and every other
# multiplier goes left. Convolution unit j of a lane takes row j of its half, the dense
# multipliers the rest, and the lane's weight RAMs are kept in the half above the
# bottom band, which is left to the seed path, the rings and the readout.
#
# Only multipliers and LUT RAMs are constrained. The static placer's legaliser does
# not finish when a carry chain holds cells of two regions, and the chains' feed-in
# cells carry no hierarchical name, so the rest of the lane follows its anchors.

ROWS = (10, 34, 58)
HALVES = {
    "u_lane0.": (1, 63),
    "u_lane1.": (66, 124),
}
TOP, BOTTOM = 1, 79

for prefix, (x0, x1) in HALVES.items():
    lane = prefix.rstrip(".")
    ctx.createRectangularRegion(lane, x0, TOP, x1, BOTTOM)
    for j, row in enumerate(ROWS):
        ctx.createRectangularRegion(f"{lane}_conv{j}", x0, row, x1, row)
ctx.createRectangularRegion("other_dsp", 1, TOP, 63, BOTTOM)

placed = {}
for name, cell in ctx.cells:
    region = None
    anchor = cell.type == "MULT18X18D" or "$DPRAM_COMB" in name or "$RAMW_SLICE" in name
    for prefix in HALVES:
        if anchor and name.startswith(prefix):
            region = prefix.rstrip(".")
            if cell.type == "MULT18X18D":
                for j in range(len(ROWS)):
                    if name.startswith(f"{prefix}conv[{j}]."):
                        region = f"{region}_conv{j}"
    if region is None and cell.type == "MULT18X18D":
        region = "other_dsp"
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    placed[region] = placed.get(region, 0) + 1

for region in sorted(placed):
    print(f"floorplan: {placed[region]} cells in region {region}")
