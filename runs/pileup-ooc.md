# Pile-up subtraction: out-of-context size and timing of the seed path

The pile-up release must add at most 960 LUT sites (a tenth of release 1.1's 9,604 for
the tower builder and seed finder), no block RAM and no multiplier, and keep the five
cycles of the seed stage and the latency of 20 crossings. Before the full design runs,
the demultiplexer, the pile-up level and the seed path were synthesized and placed
alone (`make -C sim/unit/trig ooc-demux`, `seed_demux_ooc.v`: registers stand in for
the ring words, the settings and the loader) with the placer and router of `make pnr`
(`--placer static --router router1`), `--out-of-context --freq 133`, seed 1. The same
run on release 1.1's RTL (ac1fedc, its own `seed_demux_ooc.v`) is the reference.

## Runs

| Run | RTL | Comb. cells (nextpnr) | LUT sites (yosys) | Flip-flops | clk (MHz) |
|---|---|---|---|---|---|
| R0 | release 1.1 (ac1fedc) | 11,701 | 10,731 | 5,090 | 111.5 |
| P1 | first version: level counted over 36 hits and binned in the slot's two cycles, parity in front of the compares (not committed) | 13,131 | | 5,299 | 68.5 |
| P2 | c611318: parity beside the compare chains, counts of four links registered | 13,132 | | 5,320 | 67.6 |
| P3 | P2 with the bin from a 64-entry table rewritten from the edges | 13,181 | 11,959 | 5,335 | 80.1 |
| P4 | P3 with the carry-save stages of the count as LUT4 cells | 13,161 | 11,939 | 5,335 | 88.3 |

LUT sites count a LUT4 as one, a CCU2C as two and a 16x4 LUT RAM as six. P3 adds 1,228
sites to R0 (7,153 LUT4, 2,355 CCU2C and 16 LUT RAMs against 6,989, 1,871 and none), of
which the subtraction chains of the demultiplexer are
576 (36 chains of 8 CCU2C), the level compares 324 (18 chains of 9 CCU2C), the pedestal
and bin tables 96 and the counting, edge compares and registers the rest. The full
synthesis of c611318 (`make synth-check`, passed) gives 57,743 sites against release
1.1's 56,465 (+1,278), and `flow/unit_sizes.py` puts 11,087 in the tower builder and
seed finder (+1,483), because some of the demultiplexer's select LUTs are now named
after the subtraction's nets (the link unit drops by 300). No block RAM or multiplier
was added (95 DP16KD, 146 MULT18X18D as before).

## Limiting paths

R0 is limited by the seed stage itself, from the layer sums (`tower_sum`) through the
2x2 sums and compares, 8.97 ns. P1 and P2 are limited by
the level count: the parity of a word, its compare chain and a tree of adders over the
36 hits in one cycle (P1, 14.6 ns, 9.9 ns of it routing), and the sum of the nine
registered counts, the seven edge compares, their count and the pedestal read in the
slot's last cycle (P2, 14.8 ns, 11.1 ns routing). P3 moves the edge compares out of the
slot into a table that a sweep rewrites, and the last cycle becomes the sum, the table
read and the pedestal read (P3 below). P4 keeps synthesis from folding the carry-save
stages into the chains' inputs and gains 1.2 ns, and its path is the same one (11.33
ns, 9.00 ns of it routing):

```
  0.46  u_pileup.quad (count of four links, registered)
  7.96  add3 of three groups then of the group sums (four LUT levels and two chains)
  9.18  bin_of table read
 10.99  4:1 select of the table's words
 12.37  pedestal RAM read
 12.49  pedestal register    (2.91 ns logic, 9.58 ns routing)
```

## What this decides

The subtraction on the codes fits the stage's five cycles and the latency: the seed
stage's layer-sum cycle gets no new chain (the below flag rides in the kept compare's
existing top half). The level does not fit its slot at 133 MHz, and not at 100 MHz
either as placed here: a two-cycle slot leaves 15 ns at 133 MHz for the parity, the
compare, a 36-input count, the bin and the pedestal read, and the words come from all
over the die. The size is also over the allowance by about 270 to 320 sites, with the
36 pairs of subtraction chains alone taking 576.

Neither target is met; P4 is the best figure, 88.3 MHz and 1,208 sites over R0. Still
open, and not tried: a count built from hand-placed LUTs
so that synthesis cannot deepen the carry-save stage, the pedestal read moved into the
demultiplexer's slot behind a registered bin, and a floorplan region for the level
unit.

The seed stage alone (`make -C sim/unit/trig ooc-seed`, heap placer as in `full-9.md`,
seed 1) reaches 115.0 MHz on the RTL of P4, where the kept compare takes the below flag
and the bank is registered once more, and 120.6 MHz on release 1.1's RTL in the same
run. Both are limited by the same cycle, which the subtraction does not touch: from the
layer sums through a phi pair, a 2x2 sum and a compare (8.70 ns against 8.29 ns, the
paths ending at the seed threshold flag and at a winner copy). With one seed each, the
difference is within what placement alone moves.

The top-level short set (`make -C sim/tb run`, with the testbench of the pile-up
release and the model's cases) passes on the RTL of P4: every scenario, including
pileup-toggle (1,250 checks), pileup-swap (1,251) and presets on pileup_high (800).
