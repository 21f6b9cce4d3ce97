# nextpnr-ecp5 --pre-place script: one lane, out of context, in the die's right half.
#
# The full design gives each lane one half of the die and this run takes the tighter
# one (x 66 to 124, y 1 to 70), which holds 24 multipliers in each of the rows y = 10,
# 34 and 58, exactly the lane's 72. Convolution unit j gets row (10, 34, 58)[j] and the
# dense multipliers go wherever the half has room. The lane's logic is kept in the half
# too; lane_ooc's port registers stay free, as the units around the lane are elsewhere.

X0, Y0, X1, Y1 = 66, 1, 124, 70
CONV_ROWS = (10, 34, 58)

ctx.createRectangularRegion("lane", X0, Y0, X1, Y1)
for j, row in enumerate(CONV_ROWS):
    ctx.createRectangularRegion(f"conv{j}", X0, row, X1, row)

placed = {"lane": 0, "conv0": 0, "conv1": 0, "conv2": 0}
for cell_name, cell in ctx.cells:
    # cells that nextpnr's packer added to a chain of the lane have no hierarchy
    if not (cell_name.startswith("u_lane.") or cell_name.startswith("$nextpnr")):
        continue
    region = "lane"
    if cell.type == "MULT18X18D":
        for j in range(len(CONV_ROWS)):
            if cell_name.startswith(f"u_lane.conv[{j}]."):
                region = f"conv{j}"
    ctx.constrainCellToRegion(cell_name, region)
    placed[region] += 1

for name, count in placed.items():
    print(f"floorplan: {count} cells in region {name}")
