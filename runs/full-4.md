# Full design, fourth round: first complete route

The design of commit bbd4af8 has been placed and routed as a whole for the first time,
with every clock constrained and the real I/O. Routing completed, so the run has
timing, hold, crossing, I/O and packing results, but it meets neither the array nor
the link clocks.

```
yosys:   read_verilog -DSYNTHESIS <rtl/files.f>; script flow/synth.ys
nextpnr: nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/tau_top.lpf
         --placer static --seed S --pre-pack flow/lane/chain_ends.py
         --pre-place flow/floorplan.py [--no-tmdriv] --router router1|router2
```

## What made it route

Every earlier router2 run was stopped by hand after ten to fourteen passes. This
round let them run on. On the timing-driven placement router2's overuse fell to 12,778
wires at pass 10 and then rose on every pass, to 23,050 at pass 21, and a placement
made for wire length alone (`--no-tmdriv`) did the same (12,015 at pass 8, 22,990 at
pass 17). Router2 diverges on this design, so it is not used.

Router1 on the timing-driven placement slows down as it goes and took 131 minutes
(run E). On the wire-length placement of the same seed it routed every arc in 59
minutes: the placement's
half-perimeter wire length is 604,000 against 635,000, and the band below the lanes
is less crowded. `make pnr` used `--no-tmdriv` and router1, on seed 3, until the next netlist (below).

| Run | Placement | Router | Result |
|---|---|---|---|
| A, seed 3 | timing-driven | router2 | 12,778 overused at pass 10, 23,050 at pass 21, stopped |
| B, seed 3 | wire length | router2 | 12,015 at pass 8, 22,990 at pass 17, stopped |
| C, seed 3 | wire length | router1 | routed in 59 min |
| D, seed 3 | timing-driven, lanes' LUT RAMs kept 8 to 11 columns further out | router2 | 16,070 at pass 10, 17,510 at pass 13, stopped |
| E, seed 3 | timing-driven | router1 | routed in 131 min, batches of 1,000 arcs taking up to 420 s near the end: clk_a 92.8, clk_ll 118.7, clk_lr 106.1 MHz |
| F, seed 1 | wire length | router1 | routed in 45 min |
| G, seed 2 | wire length | router1 | routed in 47 min |
| H, seed 3 | heap placer, wire length, density 0.7 | router1 | 163,418 arcs left after 17 min, stopped later |

The three seeds on the wire-length placement give much the same result:

| Seed | clk_a (100) | clk_ll (120) | clk_lr (120) | clk_o (40) | clk_b (40) | Hold below zero | Crossing failures |
|---|---|---|---|---|---|---|---|
| 3 (C) | 52.9 | 85.9 | 85.1 | 38.5 | 70.5 | 8 at -5 ps | 7 |
| 1 (F) | 56.2 | 95.4 | 90.7 | 39.0 | 87.6 | 12 at -5 ps | 7 |
| 2 (G) | 53.0 | 96.2 | 88.8 | 39.0 | 72.7 | 8 at -5 ps | 6 |

## Results of run C

```
Info: Max frequency for clock '$glbnet$clk_ll': 85.94 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock          'clk_o': 38.55 MHz (FAIL at 40.00 MHz)
Info: Max frequency for clock '$glbnet$clk_lr': 85.08 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock          'clk_b': 70.48 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock  '$glbnet$clk_a': 52.87 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock          'c40_l': 203.58 MHz (PASS at 40.00 MHz)
```

| Check | Result |
|---|---|
| Utilization | 61,185 LUTs (73%), 36,532 FFs, 820 RAM write slices, 146 of 156 MULT18X18D, 95 of 208 DP16KD, 125 I/O, 40 IOLOGIC |
| Setup | array clock 52.9 MHz (target 100), link clocks 85.9 and 85.1 MHz (120), oscillator 38.5 MHz (40); bunch clock and the link PLL's 40 MHz output met |
| Hold (`flow/hold_check.py`, 300 ps assumed skew) | 8 endpoints at -5 ps, all write-address inputs of lane LUT RAMs; every other clock has at least 94 ps |
| I/O (`flow/iofreeze/check_io.py`) | every I/O cell on its planned pin, both PLLs as planned, every clock constrained |
| Crossings (`flow/crossings.py`) | 21 clock pairs, 7 failures: start retiming from the link PLL's 40 MHz output 5.0 and 3.2 ns (bound 3.0), settings into the link clocks 14.4 and 12.8 ns (bound 12.5), and three pairs with the link PLL's 40 MHz output that the crossing list does not have |
| Packing | `ecppack --compress` wrote the bitstream |

The routed paths are mostly wire. The worst array-clock path (18.9 ns, 3.8 ns of it
logic) runs from the ring tag-error flags through the 36-input count in
`link_count`, which adds all flags in one cycle; the worst link-clock paths start in
each side's training controller, and the worst oscillator path goes from the VME
address register to the register file's read multiplexer. Without timing-driven
placement nothing keeps these ends together, so the figures are those of a placement
that ignores timing.

## Settings held once, status sent a word at a time

Commit 939ca26 stopped holding every setting twice in the oscillator domain and
replaced the two 541-bit link status crossings with a word-at-a-time handshake
(host_top from 6,667 to 3,610 flip-flops), and 062ec3e counts the ring tag errors in
groups. Those vectors ran through the crowded band, and taking them out changed the
routing more than any placement option had:

| Run | Netlist | Placement | Router1 time | clk_a | clk_ll | clk_lr | clk_o | clk_b |
|---|---|---|---|---|---|---|---|---|
| C, seed 3 | bbd4af8 | wire length | 59 min | 52.9 | 85.9 | 85.1 | 38.5 | 70.5 |
| I, seed 3 | 939ca26 | wire length | 9 min | 64.8 | 95.7 | 98.6 | 46.0 | 83.2 |
| J, seed 3 | 939ca26 | timing-driven | 24 min | 99.9 | 116.7 | 112.1 | 69.1 | 106.2 |
| L, seed 3 | eba9fd9 | timing-driven | 21 min | 93.4 | 121.8 | 123.3 | 64.1 | 101.9 |

Run L adds the lane's pair multipliers (eba9fd9). Run J packs to 61,765 LUTs (73%),
33,723 FFs and 844 RAM write slices, run L to 58,809 LUTs (70%) and 32,895 FFs. In run L
both link clocks pass and the array clock's worst path is again the seed finder's rank
compare into a window slice's shift (10.7 ns). Its crossing
report passes on all 21 clock pairs, with the crossing list of commit 679223b. The
worst paths are the seed finder's rank compares into the window cutter's shift
(10.0 ns, 7.9 ns of it wire) and, in both link clocks, the training controller's
decision logic (nine LUT levels, 8.6 and 8.9 ns). The hold check finds 12 endpoints at
-5 ps, again only write-address inputs of LUT RAMs (lanes and the left training
controller's run memory): the wire from the address flop is 603 ps at the shortest,
against 308 ps of hold and the 300 ps of skew assumed for the whole device. `make pnr`
goes back to the timing-driven placement.

## Not done

The hold check's skew is assumed for the whole device, not taken from the clock tree.

## Placement

`full-4.png` is run C's routed placement: lane 0 red, lane 1 orange, seed path purple,
receivers blue (left) and green (right), host grey, readout brown, playback and spy
memories ochre.
