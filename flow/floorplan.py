# nextpnr-ecp5 --pre-place script: the full design's floorplan
import re

# The multipliers sit in three rows (y = 10, 34 and 58), 28 per row left of the centre
# spine (x 4 to 63) and 24 right of it (x 69 to 119). Each lane takes one half of the
# die, lane 1 the right half, whose 72 sites are exactly its own.
ROWS = (10, 34, 58)
PER_ROW = 24
HALVES = {
    "u_lane0.": (1, 63),
    "u_lane1.": (66, 124),
}
TOP, BOTTOM = 1, 79

sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) != "MULT18X18D":
        continue
    loc = ctx.getBelLocation(bel)
    for prefix, (x0, x1) in HALVES.items():
        if x0 <= loc.x <= x1 and loc.y in ROWS:
            sites.setdefault((prefix, loc.y), []).append((loc.x, loc.z, str(bel)))

multipliers = {key: {"conv": [], "dense": []} for key in sites}
for name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        continue
    for prefix in HALVES:
        conv = re.match(re.escape(prefix) + r"conv\[(\d)\]\.", name)
        dense = re.match(re.escape(prefix) + r"dense_pair\[\d+\]\.dense_feature\[(\d+)\]\.", name)
        if conv:
            multipliers[(prefix, ROWS[int(conv.group(1))])]["conv"].append(name)
        elif dense:
            multipliers[(prefix, ROWS[int(dense.group(1)) // 4])]["dense"].append(name)

# Row j of a lane's half holds convolution unit j next to the spine and, outside it,
# the dense multipliers of features 4j to 4j+3, which take that unit's features. They
# are bound to their sites because the static placer stalls with 72 multipliers in a
# region of 72 sites. A lane's sites are the 24 nearest the spine.
bound = 0
for (prefix, row), found in sorted(multipliers.items()):
    conv = sorted(found["conv"])
    dense = sorted(found["dense"])
    if (len(conv), len(dense)) != (16, 8):
        raise RuntimeError(f"floorplan: {prefix} row {row} has {len(conv)} convolution and "
                           f"{len(dense)} dense multipliers, expected 16 and 8")
    row_sites = sorted(sites[(prefix, row)])
    row_sites = row_sites[-PER_ROW:] if prefix == "u_lane0." else row_sites[:PER_ROW]
    order = conv + dense if prefix == "u_lane1." else dense + conv
    for name, (_, _, bel) in zip(order, row_sites):
        ctx.cells[name].setAttr("BEL", bel)
        bound += 1

# The lanes' LUT RAMs stay in their half above the bottom band, which is left to the
# seed path, the rings and the readout, and every other multiplier goes left, to the
# sites that lane 0 leaves free. Nothing else is constrained: the static placer's
# legaliser does not finish when a carry chain holds cells of two regions, and the
# chains' feed-in cells carry no hierarchical name, so the rest of a lane follows its
# anchors.
for prefix, (x0, x1) in HALVES.items():
    ctx.createRectangularRegion(prefix.rstrip("."), x0, TOP, x1, BOTTOM)
ctx.createRectangularRegion("other_dsp", 1, TOP, 63, BOTTOM)

placed = {}
for name, cell in ctx.cells:
    region = None
    if cell.type == "MULT18X18D":
        if not any(name.startswith(prefix) for prefix in HALVES):
            region = "other_dsp"
    elif "$DPRAM_COMB" in name or "$RAMW_SLICE" in name:
        for prefix in HALVES:
            if name.startswith(prefix):
                region = prefix.rstrip(".")
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    placed[region] = placed.get(region, 0) + 1

print(f"floorplan: {bound} lane multipliers bound to sites")
for region in sorted(placed):
    print(f"floorplan: {placed[region]} cells in region {region}")

# Each side's c40 captures sit beside their retiming flops in the link clock, which
# take them with 4.2 ns either side of the edge. nextpnr times the two clocks as
# unrelated, so only the placement keeps that path short.
#
# The flops are bound to sites in two tiles side by side instead of a 3 x 3 box. All
# flip-flops of a tile share one clock and one LSR, and the static placer's legaliser
# places single flops last and retries without end when no tile of their region can
# take them. On seed 1 every tile of the left box already held receiver flops with
# their own reset (runs/placer-stall.md). A LUT packed with its flop (crossing_t's
# inverter) is bound in the same LC, and the region keeps a flop in its two tiles
# should legalisation push it out.
C40 = ("crossing_t", "start_c40")
LINK = ("crossing_1", "crossing_2", "start_1", "start_2")
TILES = {"u_left.u_timebase.": ((7, 73), (8, 73)), "u_right.u_timebase.": ((118, 73), (117, 73))}


def driving_lut(cell):
    try:
        net = cell.ports["DI"].net
    except KeyError:
        return None
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
        return None
    if len(list(net.users)) != 1:
        return None
    return net.driver.cell.name


captured = 0
for prefix, tiles in TILES.items():
    x0, x1 = sorted(tile[0] for tile in tiles)
    ctx.createRectangularRegion(prefix + "capture", x0, tiles[0][1], x1, tiles[0][1])
    for (x, y), flops in zip(tiles, (C40, LINK)):
        for lc, flop in enumerate(flops):
            name = f"{prefix}{flop}_TRELLIS_FF_Q"
            try:
                cell = ctx.cells[name]
            except KeyError:
                raise RuntimeError(f"floorplan: timebase capture flop {name} not found")
            site = f"X{x}/Y{y}/SLICE{'ABCD'[lc // 2]}"
            cell.setAttr("BEL", f"{site}.FF{lc % 2}")
            ctx.constrainCellToRegion(name, prefix + "capture")
            lut = driving_lut(cell)
            if lut is not None:
                ctx.cells[lut].setAttr("BEL", f"{site}.K{lc % 2}")
            captured += 1
print(f"floorplan: {captured} timebase capture flops bound beside their retiming flops")
