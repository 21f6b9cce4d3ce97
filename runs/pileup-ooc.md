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

| Run | RTL | Comb. cells (nextpnr) | LUT sites (yosys) | Flip-flops | clk, seed 1 (MHz) | clk, seed 2 (MHz) |
|---|---|---|---|---|---|---|
| R0 | release 1.1 (ac1fedc) | 11,701 | 10,731 | 5,090 | 111.5 | |
| P1 | first version: level counted over 36 hits and binned in the slot's two cycles, parity in front of the compares (not committed) | 13,131 | | 5,299 | 68.5 | |
| P2 | c3eca82: parity beside the compare chains, counts of four links registered | 13,132 | | 5,320 | 67.6 | |
| P3 | P2 with the bin from a 64-entry table rewritten from the edges | 13,181 | 11,959 | 5,335 | 80.1 | |
| P4 | P3 with the carry-save stages of the count as LUT4 cells | 13,161 | 11,939 | 5,335 | 88.3 | 83.0 |
| P5 | P4 with bin, bank and enable registered at the slot's end and the pedestal RAMs read from them in the next slot | 13,213 | 11,991 | 5,288 | 97.5 | 91.7 |
| P6 | P5 with the three group sums of the count registered in the first cycle | 13,215 | 11,993 | 5,273 | 93.8 | 103.1 |

LUT sites count a LUT4 as one, a CCU2C as two and a 16x4 LUT RAM as six. P3 adds 1,228
sites to R0 (7,153 LUT4, 2,355 CCU2C and 16 LUT RAMs against 6,989, 1,871 and none), of
which the subtraction chains of the demultiplexer are
576 (36 chains of 8 CCU2C), the level compares 324 (18 chains of 9 CCU2C), the pedestal
and bin tables 96 and the counting, edge compares and registers the rest. The full
synthesis of c3eca82 (`make synth-check`, passed) gives 57,743 sites against release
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

Neither target is met after P4, the best figure then being 88.3 MHz at 1,208 sites
over R0. P5 and P6 below take the pedestal read out of the slot.

## Pedestal read behind a registered bin (P5, P6)

P4 registered the twelve pedestals at the end of slot `k`, so the slot's last cycle
carried the count, the bin table, its 4:1 select and the pedestal RAM read. P5
registers the bin, the bank and the enable there instead and reads the pedestal RAMs
asynchronously from them through slot `k+1`, with the enable applied as an AND after
the read, straight into the subtraction chains. The bank that addresses the RAMs is
the same register that goes on to the bank stamp. The slot's last cycle then ends at
the bin register, and on seed 1 it is still the limit (10.26 ns, 8.14 ns of it
routing):

```
  0.46  u_pileup.quad (count of four links, registered)
  3.76  group sum of three quads (carry-save LUT4 and two LUTs)
  6.76  carry-save LUT4 and chain to the level
  7.93  bin_of table read
 10.26  4:1 select, crossing_bin register
```

P6 moves the three group sums into the first cycle, so the last cycle starts from
three registered 4-bit sums. The two seeds now disagree on which cycle limits. On
seed 2 it is the last cycle (9.70 ns, from the registered group sums through the
carry-save stage, the level chain and the bin table), on seed 1 the first (10.66 ns,
8.00 ns routing):

```
  0.46  level_q (PU_LEVEL stand-in)
  3.80  compare chain of a link pair
  6.77  count of four links (two LUTs)
  8.77  carry-save LUT4 of the group
 10.54  group sum (two LUTs)
 10.66  group_count register
```

P4 was also run on seed 2 for this comparison and reaches 83.0 MHz there, limited
by the same path as on seed 1 (12.05 ns, ending at a pedestal register).

In neither P5 nor P6 is a path from the bin register through a pedestal RAM into the
subtraction chains the worst one. The report gives only the worst path of the clock,
so we know only that the pedestal path is shorter than 9.70 ns on seed 2 and 10.66 ns
on seed 1, not its own figure. The enable adds 48 LUTs after the RAMs, and the sites
grow by 54 against P4.

P6 is kept. Its worse seed (93.8 MHz) is above P5's (91.7 MHz) and P4's (83.0 MHz),
so the 100 MHz of the array clock is still not reached out of context. Both of its
limiting paths are mostly routing between cells that the placer spread across 20 to
30 rows. Neither the 133 MHz aim of this run nor the 960-site allowance is met (P6 is
1,262 sites over R0). Still open, and not tried: a count built from hand-placed LUTs,
a floorplan region for the level unit, and the bin table read moved into slot `k+1`
in front of the pedestal RAMs. `make lint`, `make -C sim/unit/trig run` with its
negative step and the link unit's `tb_demux` pass on P5 and on P6. No testbench
writes a pedestal while a crossing reads it, so the outcome of such a write that
`interface.rst` gives is derived from the RTL, not simulated.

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
It passes on the RTL of P6 as well, with the same testbench and cases (every one of the
twelve sets, among them pileup-toggle with 1,250 checks, pileup-swap with 1,251 and
presets on pileup_high with 800).
