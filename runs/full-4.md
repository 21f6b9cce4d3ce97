# Full design, fourth round: routed on four seeds, timing close but not met

The whole design now places and routes with every clock constrained and the real I/O.
On the RTL of commit fc2802e all four seeds route in 28 to 35 minutes of router1. The
oscillator and bunch clocks pass with room, every clock crossing is within its bound,
every I/O cell is on its planned pin and the bitstream packs, but the array clock
reaches only 94.3 to 98.8 MHz against 100 and the link clocks 109.3 to 124.0 MHz
against 120.

```
yosys:   read_verilog -DSYNTHESIS <rtl/files.f>; script flow/synth.ys
nextpnr: nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/tau_top.lpf
         --placer static --seed S --pre-pack flow/lane/chain_ends.py
         --pre-place flow/floorplan.py [--no-tmdriv] --router router1|router2
```

## Router

Every earlier router2 run had been stopped by hand after ten to fourteen passes, so
this round let them run on. Router2 diverges on this design. Its overuse fell to about
12,000 wires by pass 10 and then rose on every pass, on the timing-driven placement
and on one made for wire length alone (`--no-tmdriv`) alike. Router1 finished every
run that was left alone, so `make pnr` uses router1.

| Run | Netlist | Placement | Router | Result |
|---|---|---|---|---|
| A, seed 3 | bbd4af8 | timing-driven | router2 | 12,778 overused at pass 10, 23,050 at pass 21, stopped |
| B, seed 3 | bbd4af8 | wire length | router2 | 12,015 at pass 8, 22,990 at pass 17, stopped |
| D, seed 3 | bbd4af8 | timing-driven, lanes' LUT RAMs 8 to 11 columns further out | router2 | 16,070 at pass 10, 17,510 at pass 13, stopped |
| C, seed 3 | bbd4af8 | wire length | router1 | routed in 59 min |
| F, seed 1 | bbd4af8 | wire length | router1 | routed in 45 min |
| G, seed 2 | bbd4af8 | wire length | router1 | routed in 47 min |
| E, seed 3 | bbd4af8 | timing-driven | router1 | routed in 131 min, up to 420 s per 1,000 arcs near the end |
| H, seed 3 | bbd4af8 | heap placer, wire length, density 0.7 | router1 | 163,418 arcs left after 17 min, stopped |

Run C was the first complete route of the design. On the wire-length placement the
array clock reached only 52.9 to 56.2 MHz (seeds 1 to 3), and the crossing report
failed on the link PLL's 40 MHz start capture, which synthesis had merged into one
flop for both sides (5.0 ns in run C and 6.2 ns in run I against 4.2 ns available, fixed in 679223b), and on three
clock pairs that the list did not have yet.

## What opened the routing

The band between the lanes and the receivers carried the host's wide vectors: every
setting held twice in the oscillator domain and sent on as a 907-bit vector, and 541
status bits from each link side. Commit 939ca26 holds each setting once and sends the
link status one word at a time, and 062ec3e counts the ring tag errors in groups.
That did more for routing than any placement option:

| Run | Netlist | Placement | Router1 | clk_a | clk_ll | clk_lr | clk_o | clk_b |
|---|---|---|---|---|---|---|---|---|
| C, seed 3 | bbd4af8 | wire length | 59 min | 52.9 | 85.9 | 85.1 | 38.5 | 70.5 |
| E, seed 3 | bbd4af8 | timing-driven | 131 min | 92.8 | 118.7 | 106.1 | 62.4 | 100.4 |
| I, seed 3 | 939ca26 | wire length | 9 min | 64.8 | 95.7 | 98.6 | 46.0 | 83.2 |
| J, seed 3 | 939ca26 | timing-driven | 24 min | 99.9 | 116.7 | 112.1 | 69.1 | 106.2 |
| L, seed 3 | eba9fd9 | timing-driven | 21 min | 93.4 | 121.8 | 123.3 | 64.1 | 101.9 |

`make pnr` went back to the timing-driven placement after run J. The lane's pair
multipliers (eba9fd9, run L) and the seed stage's group windows (fc2802e) then took
the design from 59,585 to 55,428 LUT sites after synthesis and from 61,230 to 57,001
LUTs after packing (68%).

## Final netlist, four seeds

Commit fc2802e, `make pnr` settings, seeds 3 (committed), 1, 2 and 4:

| Seed | Router1 | clk_a (100) | clk_ll (120) | clk_lr (120) | clk_o (40) | clk_b (40) | Hold below zero | Crossings |
|---|---|---|---|---|---|---|---|---|
| 3 (M3) | 29 min | 94.9 | 116.9 | 118.6 | 58.0 | 97.5 | 12 at -5 ps | 21 of 21 within bound |
| 1 (M1) | 28 min | 94.3 | 109.3 | 114.3 | 69.6 | 103.1 | 16 at -5 ps | 21 of 21 |
| 2 (M2) | 30 min | 98.8 | 116.1 | 109.7 | 63.6 | 104.6 | 12 at -5 ps | 21 of 21 |
| 4 (M4) | 35 min | 95.4 | 124.0 | 115.9 | 61.2 | 92.9 | 12 at -5 ps | 21 of 21 |

```
ERROR: Max frequency for clock '$glbnet$clk_ll': 116.90 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock '$glbnet$clk_lr': 118.60 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock          'clk_b': 97.54 MHz (PASS at 40.00 MHz)
Info: Max frequency for clock          'clk_o': 58.01 MHz (PASS at 40.00 MHz)
ERROR: Max frequency for clock  '$glbnet$clk_a': 94.89 MHz (FAIL at 100.00 MHz)
```

Run M3 uses 57,001 LUTs, 31,622 FFs, 844 RAM write slices, 146 of 156 MULT18X18D and
95 of 208 DP16KD. `flow/iofreeze/check_io.py` finds every I/O cell on its planned pin
and both PLLs as planned, and `ecppack --compress` writes the bitstream.

On every seed the array clock's worst path runs from a seed-finder compare (`later_ge`,
`own_ge` or `above`) through the ranking into a window slice's shift register, 10.1 to
10.6 ns of which 7.6 to 8.5 ns is wire: the slices sit beside their lanes, far from the
seed finder. Both link clocks are limited inside each side's training controller
(`link_sweep`), nine LUT levels and about 6 ns of wire in 8.4 to 9.2 ns.

The hold check (`flow/hold_check.py`) finds 12 to 16 endpoints at -5 ps on every seed,
all write-address inputs of LUT RAMs: the shortest wire from the address flop is 603 ps
against 308 ps of hold plus the 300 ps of skew that the check assumes for the whole
device. Every other endpoint has at least 63 ps.

## Training controller reworked

Commit def8169 plans the link training controller's decisions a cycle ahead. Seeds 3
and 2 of that netlist, with the `make pnr` settings:

| Seed | clk_a (100) | clk_ll (120) | clk_lr (120) | clk_o (40) | clk_b (40) | Hold below zero | Crossings |
|---|---|---|---|---|---|---|---|
| 3 (N3) | 95.4 | 126.5 | 128.6 | 61.1 | 103.2 | 12 at -5 ps | 21 of 21 |
| 2 (N2) | 97.8 | 133.4 | 128.6 | 57.1 | 105.7 | 12 at -5 ps | 21 of 21 |

Both link clocks now pass on both seeds; the array clock is unchanged in kind.

## Not done

The hold check's skew is an assumed device-wide figure, not taken from the clock tree,
so the -5 ps results are neither confirmed nor cleared. The routed delays of the
timebase capture flops were checked through the crossing report only. No run with the
training controller reworked for the link clocks has been made yet.

## Placement

`full-4.png` is run M3's routed placement: lane 0 red, lane 1 orange, seed path purple,
receivers blue (left) and green (right), rings light blue, demultiplexer cyan, host
grey, readout brown, playback and spy memories ochre.
