# Seed 1 stall in the static placer's legalisation

In the release 1.1 run of db62522 (`release-4.md`), seed 1 entered the static placer's
strict legalisation of 37,515 cells and stayed there until the flow's three-hour limit
ended it. Seeds 1 and 4 of bc20c55 had done the same (`full-8.md`). We placed the same
RTL again here, from a netlist synthesized at ac1fedc (RTL identical to db62522), with
the `make pnr` command line and `--no-route`, nextpnr-ecp5 0.11.1.

## Cause

Seed 1 stalled again, about 9 minutes after it started, on the line `Info: Strict
legalising 37515 cells...`. Seed 2 of the same netlist, run beside it, went through that
step and finished placing. The legaliser writes nothing while it works, so we attached
gdb to the stalled process three times and ran a short Python script in nextpnr's own
interpreter (`PyGILState_Ensure` and `PyRun_SimpleString`) that lists the unplaced cells
and the flip-flops of the capture boxes. The process carried on after each look. All
three looks, at 11, 13 and 16 minutes into the step, found the same 12,611 cells
unplaced, with the left timebase's `crossing_1`, `crossing_2` and `start_1` among them,
and `start_2` bound on trial at a different site each time (X7/Y72 SLICED.FF0, then
SLICED.FF1, then X6/Y74 SLICEC.FF0):

```
capture u_left.u_timebase.crossing_1_TRELLIS_FF_Q bel=None clk=$glbnet$clk_ll lsr=-
capture u_left.u_timebase.start_2_TRELLIS_FF_Q bel=X6/Y74/SLICEC.FF0 clk=$glbnet$clk_ll lsr=-
  6,74,1 TRELLIS_FF u_left.g_rx[3].u_rx.loadn_TRELLIS_FF_Q STRONG clk=$glbnet$clk_ll lsr=u_left.g_rx[3].u_rx.rst_here
```

These four flops run on `clk_ll` with no reset, and the floorplan held them in a 3 x 3
box (x 6 to 8, y 72 to 74) with the two 40 MHz captures. In nextpnr every flip-flop of
a tile must share one clock and one LSR (no tile of 8,756 in the placed seed 2 breaks
this). On seed 1 one tile of the box held the 40 MHz captures, and each of the other
eight held flip-flops of a receiver with its own reset (`rst_here` of links 0, 1 or 3),
each packed with its LUT and bound strongly. So no site in the region could legally
take a link-clock capture.

The static placer's legaliser places the largest groups first, so single flip-flops
come after the 21,000 LUT and flip-flop pairs, by which time the receivers had filled
the box. It never rips up a packed pair, and it rips up a single cell only from the
site it wants, which cannot clear a tile of another control set. In the public nextpnr
source (`common/place/placer_static.cc`, a version not matched to 0.11.1) its search
for one cell has no limit, unlike the HeAP placer's, which stops with "Unable to find
legal placement". An unsatisfiable region therefore loops for good. On seed 2 the
receivers had left tile (8,74) of the box free of other resets, and the captures went
there.

This is a fault of the floorplan that nextpnr turns into a hang: the box was too small
for its neighbourhood, and nextpnr's static legaliser has no way to report that.

## Fix

`flow/floorplan.py` binds the six capture flops of each side to sites before
placement, the 40 MHz captures in slice A of one tile and the four link-clock flops in
slices A and B of the tile beside it (x 7 and 8 on the left, x 118 and 117 on the
right, y 73). The inverter LUT packed with `crossing_t` is bound in its LC. The
legaliser then keeps every other clock and LSR out of those four tiles, and
flip-flops with the same control set can still join them (2 to 7 flip-flops in each
tile on seeds 1 to 4). A region of the two tiles keeps a capture flop there if the
legaliser pushes it out.

`flow/pnr_watch.py` now runs nextpnr in `make pnr` and `make place-report`. It reads the
log as it grows, and when one strict legalisation lasts longer than `PNR_STALL`
minutes (10) it stops nextpnr, ends the log with the reason and exits with code 3. The
seeds that place leave each legalisation in 10 s or less (5 s polling), so 10 minutes is
more than 40 times the longest step seen, yet it stops a stalled route about 2 hours 45
minutes earlier than the three-hour limit. On seed 1 with the old box (the floorplan
of ac1fedc) it fired as intended:

```
pnr_watch: Strict legalising 37515 cells at 320 s
pnr_watch: FAIL the static placer's strict legalisation (Strict legalising 37515 cells) made no progress for 10 min, nextpnr stopped after 920 s
```

A stand-in command that prints the same line and sleeps was stopped the same way after
9 s with a limit of 0.1 minute, and one that leaves the step and exits kept its own exit
code.

## Placement of seeds 1 to 4

Placement only (`--no-route`, four seeds side by side on the netlist above). The
frequencies are the placer's estimates, which ran 8 to 17 MHz below the routed figure in
`full-8.md`.

| Floorplan | Seed | Last legalisation | HPWL after it | clk_a | clk_ll | clk_lr |
|---|---|---|---|---|---|---|
| 3 x 3 box (ac1fedc) | 1 | no end, stopped after 16 min by hand and after 10 min by `pnr_watch.py` | | | | |
| 3 x 3 box | 2 | not timed | 535,426 | 86.4 | 100.4 | 126.5 |
| bound sites (4b560ed) | 1 | 0 s | 540,943 | 84.2 | 96.3 | 126.1 |
| bound sites | 2 | 5 s | 537,440 | 84.2 | 119.0 | 118.2 |
| bound sites | 3 | 10 s | 545,686 | 80.4 | 98.3 | 123.5 |
| bound sites | 4 | 0 s | 532,298 | 85.2 | 120.3 | 123.3 |

Every capture flop stayed on its bound site in all four seeds, and no tile of any seed
holds two clock and LSR pairs.

## Routed

The four seeds were then routed with the full `make pnr` command line (router1, under
`pnr_watch.py`) on the same netlist, two at a time, and checked with the release's own
scripts: `check_pnr.py`, `hold_check.py`, `crossings.py`, `iofreeze/check_io.py` and
`check_io_cells.py`. Every check passed on every seed.

| Seed | clk_a (100) | clk_ll (120) | clk_lr (120) | clk_b (40) | clk_o (40) | Hold worst | c40_l to clk_ll, clk_lr (bound 3.0 ns) | Crossings | Route (s) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 106.9 | 130.8 | 140.0 | 75.0 | 58.4 | +94 ps | 1.58, 1.05 ns | 2,707 paths in 23 pairs, none over | 2,188 |
| 2 | 108.7 | 139.0 | 134.7 | 86.0 | 57.4 | +94 ps | 1.06, 1.06 ns | 2,707 paths in 23 pairs, none over | 2,331 |
| 3 | 106.3 | 134.3 | 135.8 | 83.8 | 57.3 | +63 ps | 1.11, 1.06 ns | 2,707 paths in 23 pairs, none over | 2,122 |
| 4 | 107.7 | 140.7 | 134.3 | 83.6 | 57.9 | +94 ps | 1.08, 1.05 ns | 2,707 paths in 23 pairs, none over | 2,141 |
| 3, release run (box) | 100.3 | 133.4 | 139.3 | 81.3 | 56.6 | +94 ps | | 2,707 paths in 23 pairs, none over | 3,622 |

```
Info: Max frequency for clock '$glbnet$clk_ll': 130.80 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_a': 106.94 MHz (PASS at 100.00 MHz)
crossings: 23 clock pairs, 2707 paths, 0 pair(s) failing
```

Seed 1 now has figures, and all four seeds meet every clock and hold. The array clock's
gain over the release run is one placement against another and says nothing about the
binding itself.

## Not checked

No bitstream was packed. Seeds 3 and 4 with the old box and bc20c55's stalled seeds were
not run again. `make pnr` itself was not run, because its synthesis stage would have run
again; the commands were those of the target. The two later looks at the stalled run
show the same cell being retried but cannot show that the legaliser never got any
further later on; the watchdog does not look inside the legaliser either, it only limits
the time. Other phases of nextpnr that go quiet (the refinement placer, routing) are not
watched. The gdb look is a diagnostic and is not part of the flow.
