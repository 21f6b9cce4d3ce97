# Full design, third round: paths found, lanes floorplanned, routing still congested

nextpnr-ecp5 prints paths only after routing, and routing had never finished, so the
second round could not say why the placer's estimates were low. This round added a
placement-stage path report, fixed what it showed, floorplanned the lanes and removed
the largest single source of routing demand. Timing estimates rose from 48 to about 85
MHz for the array clock, but router2 still stalls with 13,000 to 21,000 wires overused,
so the design has again not been routed.

```
yosys:   read_verilog -DSYNTHESIS <rtl/files.f>; script flow/synth.ys
nextpnr: nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/tau_top.lpf
         --placer static --seed S --pre-pack flow/lane/chain_ends.py
         [--pre-place flow/floorplan.py] --pre-route flow/place_dump.py
         [--router router2 --threads N | --router router1]
report:  flow/place_timing.py dump.json --clock clk_a=100 ...   (make place-report)
```

## Path report before routing

`flow/place_dump.py` writes the placed netlist with the router's own net estimates, and
`flow/place_timing.py` walks it with the Trellis speed-7 cell delays. On the first
placement it gave 48.4, 75.1, 94.5 and 38.4 MHz for the array, left-link, right-link and
oscillator clocks, against nextpnr's estimates of 48.8, 76.6, 98.4 and 38.2 MHz. Its
cell delays are the slow corner of the Trellis tables, so the figures are estimates for
choosing fixes, not sign-off.

The failing paths were long wires rather than deep logic, mostly registers whose loads
lay all over the die, and several of them were registers that yosys had merged across
instances:

```
  count  worst   start -> end                                            (clk_a, 10 ns)
    740  13.57   u_lane1.wr_data -> u_lane1.dense_pair[*].dense_feature[*]
    260  11.16   u_lane1.wr_data -> u_lane0.dense_pair[*]...   (lane 0's copy merged away)
    152  12.79   u_seeds.u_windows.win0_bank -> u_lane0.conv[*].u_conv
     19  16.96   u_calib.bcn_low -> g_ring[*].u_ring.word     (xnum, merged, to 36 rings)
      1  20.68   ring word -> u_demux -> u_seeds.u_towers held (LSR), eleven LUT levels
   1440  10.15   u_left.g_rx[*].u_rx -> g_ring[*].u_ring.slots             (clk_ll)
      3  26.04   u_host.u_vme.bus_addr -> ... -> u_playspy.g_play[16].mem.WEA  (clk_o)
```

## Fixes

| Change | Commit |
|---|---|
| Placement report, `copy_reg` in `rtl/common` for copies that yosys keeps | 3105a89 |
| Lanes in one half of the die each, multipliers and LUT RAMs as anchors; CI packs instead of routing; hold check from the SDF; `cfg_sync` loads in 64-bit groups | 0ca88eb |
| Host memory writes and reads registered, spy memories with controls per group | c5bd62f |
| Every ring with its own read tag, ring writes from registers, local link resets | 972d30b |
| Codes registered into the tower builder, four bank copies per window, lane write bus split per RAM group | f60c916 |
| Lane multipliers bound to sites | 2bc0a60 |
| Zero carry-chain inputs folded, LUT RAM addresses without constants | 566f25a |
| Copies of the slot end and crossing number per group of loads | bf5ac60 |

Constraining every lane cell to its half stopped the static placer's legaliser for good
(two attempts, stopped after 50 and 15 minutes): nextpnr adds feed-in cells to carry
chains with no hierarchical name, so some chains held cells of two regions. The
floorplan therefore constrains only multipliers and LUT RAMs, and the rest follows.

The congestion heat maps then showed nextpnr's one ground net at the top of the list:
27,454 pins, 19,128 of them CCU2C inputs in the lanes, which nextpnr folds into the
INIT of a LUT4 but not of a CCU2C. `flow/lane/chain_ends.py` now folds a zero on C or D
(23,436 pins in the whole design), checking each fold against the cell's LUT4 and
generate LUT2, and the small LUT RAMs repeat their address bits instead of tying the
top ones to zero.

## Runs

Each run placed the whole design; "overused" is router2's count of wires used by more
than one net after the pass given. Estimates are nextpnr's own, after placement.

| Run | Netlist | Placement | clk_a estimate | Overused wires (pass) |
|---|---|---|---|---|
| A, seed 2 | 3105a89 | no floorplan | 48.8 MHz | 33,600 (5), 32,545 (8) |
| C, seed 2 | 3105a89 | no floorplan, heap placer | 51.8 MHz | 35,432 (5), 33,999 (7) |
| fp3, seed 2 | 3105a89 | lanes by region, multiplier rows | 53.7 MHz | 18,077 (5), 12,344 (10), 12,796 (11) |
| hb7, seed 2 | 3105a89 | as fp3, heap placer, density 0.7 | | 23,752 (5), 14,758 (10) |
| i1, seeds 1 and 2 | f60c916 | multipliers bound, interleaved | 60.5 and 74.5 MHz | 23,218 (5), 19,076 (9); 18,844 (9) |
| i2, seeds 1 and 3 | 566f25a | as i1 | 81.7 and 80.0 MHz | 23,174 (5), 20,029 (10); 23,274 (5), 21,146 (10) |
| x_rows, seed 3 | 566f25a | as fp3 | 74.6 MHz | 13,024 (12), 14,081 (14) |
| x_block, seed 3 | 566f25a | multipliers bound, convolution block by the spine | 85.3 MHz | 15,864 (10), 16,361 (11) |
| x_noram, seed 3 | 566f25a | as i2, LUT RAMs free | 79.5 MHz | 17,192 (10), 17,827 (11) |

Every router2 run stopped falling within ten passes and was stopped by hand. The heat
maps put the overuse in the band between and below the lanes (x 32 to 104, y 40 to
88), where the seed path, rings, demultiplexer, register file, readout and playback
memories meet; the wide buses cross there (360 ring bits, 576 codes, 864 threshold
bits, two 192-bit windows). Folding the ground net and copying the slot end did not
change the stall point, so it is set by the density of that band rather than by one
net.

On the seed-3 placement of commit 566f25a, the remaining failing groups at 10 ns were
the window cutter's slices (143 endpoints, 11.36 ns), the crossing number into the ring
tags and the readout (about 100 endpoints, 11.5 ns, fixed in bf5ac60 but not placed
since) and the tower builder's held codes (about 30, 12.76 ns). The link clocks were
within 10% of 120 MHz and the oscillator clock passed at 53.8 MHz.

After that placement the window cutter was changed (commit 0395ea2): the held codes
carry a kept flag instead of being cleared by the compare, and each seed's shift is
registered before the slices. On a seed-3 placement with the other units as in the
working tree at the time, the array clock then had 290 endpoints over 10 ns instead of
517 (estimate 77.8 MHz), the slice and held-code groups passed, and the seeds-to-slices
stage became the seed path's worst at 11.21 ns. The playback data into the tower
builder's input register (12.85 ns) and the readout's frame memory (12.5 ns) were then
the worst array-clock paths.

router1 was tried as well. Each batch of 1,000 arcs took longer as it went, up to 80
s, and every run was stopped by hand far from the end:

| Run | Netlist | Placement | Arcs left of about 256,000 (routing time) |
|---|---|---|---|
| r1s2, seed 2 | 566f25a | as i2 | 181,024 (15 min), 161,227 (32 min), 150,731 (52 min) |
| f_rows, seed 3 | 06c864e | as x_rows | 201,165 (4 min), 174,900 (19 min) |
| f_block, seed 3 | 06c864e | as x_block | 185,933 (4 min), 146,580 (19 min) |

One experiment left lane 1 out of a scratch copy of the top level (not committed) to
see whether area alone decides. That netlist packs to 44,689 LUTs and 529 RAM write
slices (55%). On seed 3 with the floorplan router2 came down to 11,126 overused wires
after five passes, 4,154 after ten and 2,353 after twenty, then rose again to 3,968 at
pass 34, when it was stopped. The rest sat in one spot (x 72 to 96, y 16 to 48), where
the seed path took the room of the missing lane, and the most congested nets there were
the host's playback write data to the 36 playback memories (`pb_wdata`), the staging
address and the seed path's slot-end copy.

## Cause and next steps

The placement estimates are now within reach of the clocks (85 MHz for the array
clock before routing, which routing usually improves by about a seventh), so routing
is what blocks the release. The design packs to 75% of the device's LUTs, 31% above
the 47,800 of the specification's estimate: the seed stage takes 10,570 LUTs against
4,000, the lanes 29,373 against 22,000 and the receivers with rings and demultiplexer
14,448 against 9,000. Every floorplan and seed tried leaves the same band over-used, so
the next round should take area out of the units that sit in it, chiefly the seed stage
and its configuration (the 864 threshold bits are held three times: in the register
file, in `cfg_sync`'s holding register and in the array domain), and should look at the
360-bit word bus, which feeds the demultiplexer, the spy memories and the readout's
slice memory at once. The one-lane experiment shows that area is not the whole cause:
the seed path with the host's wide write buses makes a hot spot of its own, so the
playback write data needs copies per memory group like its strobes, and the seed path
needs more than one copy of the slot end.

## Not run

Routing to completion, and with it timing after routing, hold (`flow/hold_check.py`
has only been run on a small test design), the crossing report and packing.

## Placement

`full-3.png` is the seed-3 placement of commit 566f25a (run i2), drawn from its
placement dump as no routed design exists. Each tile takes the colour of the unit with
most cells in it: lane 0 red, lane 1 orange, left and right receivers blue and green,
rings light blue, demultiplexer cyan, seed path purple, calibration magenta, readout
brown, playback and spy memories ochre, host grey.
