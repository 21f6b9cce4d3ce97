# Release run of 9a52fcd

`make release RELEASE_ARGS="--jobs 9 --sim-cores 5"` was run once on commit 9a52fcd, from
a fresh clone with no build folder, started at 11:45 UTC on 25 December 2026 on this
machine (15 cores). Against release 1.4 (e5fedfe, `release-7.md`) this commit holds every
DTACK* that has gone low until DS0* has been seen high twice, acts on a LOCK low at once
and waits only to choose the fault it counts, ends the serializers' quiet wait as soon as
the link clock is seen stopped, gives the pile-up level its own word select (c45242e) and
takes the data lag off before the readout's crossing copy. The layout is a new place and
route of the whole design; no ECO was made.

The release took 11,102 s and ended with 27 steps passed and 3 failed, the clock checks
of seeds 3, 1 and 2. All four seeds routed. Seed 4 meets every clock, the array clock at 100.2 MHz, and the
committed seed 3 and seeds 1 and 2 miss the array clock at 97.6, 96.8 and 94.3 MHz, each
by one or two endpoints of the pile-up level. Hold, the I/O checks, the crossing report,
the bitstream and every simulation passed.

## Place and route

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Clocks | Hold worst (ps) | Hold < 0 | I/O pins | I/O cells | Route (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 97.6 miss | 125.0 | 125.3 | 79.7 | 57.1 | fail: clk_a missed | 63 (clk_a) | 0 | pass | pass | 3518 |
| 1 | 96.8 miss | 126.1 | 129.3 | 85.0 | 62.8 | fail: clk_a missed | 94 (clk_a) | 0 | pass | pass | 5558 |
| 2 | 94.3 miss | 126.0 | 134.6 | 86.1 | 60.6 | fail: clk_a missed | 94 (clk_a) | 0 | pass | pass | 8454 |
| 4 | 100.2 | 133.1 | 134.4 | 85.3 | 51.5 | pass | 94 (clk_a) | 0 | pass | pass | 6090 |

The table is `flow/release_table.py`'s, whose verdict reads "Seeds with every clock and
hold met: 4. Committed seed 3 and one of seeds 1, 2, 4: not met." All four placed within
minutes, and none was stopped. Seed 3 routed in 3,518 s of router time with no batch of
1,000 arcs over 46 s. Seeds 1, 4 and 2 had stretches of slow batches, the longest 710, 338
and 705 s, and finished after 5,558, 6,090 and 8,454 s, seed 2 about 40 minutes inside
`PNR_TIMEOUT`.

Three extra routes of the release's netlist ran beside it with the same settings, from
12:07: seed 6 routed at 93.6 MHz (clk_ll 135.7, clk_lr 130.3 MHz) and seed 7 at 95.3 MHz
(134.3 and 128.3 MHz) in 5,519 and 5,959 s, with batches of up to 389 and 501 s, and seed
5 stalled at 172,000 arcs left with batches of 430 to 460 s and was stopped at 13:07. Seed 4's crossing report (2,860 paths,
0 failing) and bitstream (1,470,291 bytes) were made by hand after the release's steps,
with `make crossings SEED=4` and `make pack SEED=4` in the same clone, since the release
takes both from seed 3.

Every seed that misses the array clock does so by one or two endpoints, all in the pile-up
level's first cycle, and no longer through the select copies of release 1.4. The worst
path of seed 3 runs from a ring's word flop through the level's own select LUT into the
parity check of the level words, which synthesis has merged with the hit flags and the
first count LUTs into four LUT levels, and on through the group sum, nine LUT levels in
all:

```
$gbuf$clk_a/CLKO: 52027 same-clock endpoints, worst 10243 ps, 1 over 10000 ps
      1  worst  10243 ps  g_ring[12].u_ring -> u_pileup.group_count_TRELLIS_FF_Q_7
    wire  2040  g_ring[12].u_ring.word_TRELLIS_FF_Q.Q
    cell   208  u_playspy.g_select[6].level_select_LUT4_D_Z_LUT4_Z_1.B
    ...
    wire  1289  u_pileup.sum_stage[1].a_LUT4_Z_2.F
    cell   208  u_pileup.sum_stage[1].bit_stage[0].used.u_twos.B
```

The level's select (c45242e) removed the 2.3 and 2.5 ns select wires of release 1.4, where
seed 2 gave 90.3 MHz, and the data-lag path of release 1.4 (10,050 ps) no longer shows.
What is left is the parity tree of the 36 level words, which takes the ring words after
their long wire and sits in front of the count. A parity flag registered beside each ring
word and playback word would take it out of the cycle; that is not done here.

The crossing report (2,860 paths in 24 clock pairs, none over its bound) and the bitstream
(ecppack, 1,472,595 bytes after `bank_vccio.py`) come from the release's own steps on
seed 3. The placement picture, `release-8.png`, is of seed 4.

## Simulations

| Step | Result |
|---|---|
| `tb-long` | 40,641 passed, 0 failed, latency 18 in all 8 passes |
| `tb-rate` | 212,035 passed, 0 failed, latency 18, busy 25.9% against 26%, RO_STAT busy as predicted in 3,590 of 3,590 reads, 0 frames written invalid outside the window over 61 orbits |
| `tb-latency-phase` | 5,941 passed, 0 failed: 19 crossings at ten phases and 20 at 20.28, 22.36 and 24.45 ns (read offset 7) |
| `four-state` | 127,152 passed, 0 failed |
| `link-drift` | seeds 1 to 3 pass: 0 frames changed and unflagged, 0 losses of alignment, smallest margins 42.8, 46.8 and 60.0 ps |
| `link-drift-mutant` | caught (39 unflagged frames) |
| `coverage` | 93.9% of 2,740 RTL lines over the short set of 21 runs, all passing (7,414 s); `vme_slave.v` 100% and `sequencer.v` 98.2% |
| `netlist-smoke` | 267 passed, 0 failed, latency 18 |

The clone of 9a52fcd holds the two new scenarios, `vme-release` and `late-edge`, in the
short set, so the coverage step ran them with the rest.

## An earlier start on dd55d0c

The same release was first started at 10:47 on dd55d0c, which had both port mends but not
the link clock watch. While it ran, `late-edge` was written from the specification and
failed on dd55d0c's RTL with 4 of 1,027 checks, one per moved pulse: the EHXPLLL model
starts the PLLs again about 470 ns after LOCK falls, and the sequencer, still waiting up to
40 cycles for the serializers, let every pair send the rest of its cut frame and one more
whole frame. 9a52fcd adds the link clock watch, and that run's coverage and netlist steps
were stopped at 11:40, before they finished.

Its routes were left to finish as a trial of the level's word select. Seeds 1, 2 and 4
routed in 2,953, 4,023 and 3,516 s of router time, with the array clock at 97.7, 95.7 and
93.6 MHz and every other clock met (clk_ll 128.2, 125.6 and 130.1 MHz, clk_lr 134.5, 134.8
and 132.2 MHz), hold and I/O passing. Their worst paths are the parity paths above. Seed 3
slowed to batches of 80 s with 196,000 arcs left and was stopped, as were four extra seeds
(5 to 8) of that netlist, to free the cores for this run. Two trial routes of c45242e
itself (seeds 7 and 8, started at 10:06) stalled with 168,000 and 183,000 arcs left in
batches of 330 to 400 s and were stopped; their placement estimates were 86.8 and 82.7 MHz.
Seeds 5 and 6 of c45242e were stopped at 10:47 to free their cores, seed 5 already in a
batch of 567 s with 199,000 arcs left and seed 6 at 187,000 arcs left.

## What failed or was not run

- The array clock misses 100 MHz on the committed seed 3 (by 243 ps) and on seeds 1 and 2,
  so the release's target of every clock on seed 3 and one other seed is not met. Seed 4
  meets it with 18 ps, a margin that leaves out clock skew.
- Router1 still slows down on this netlist: batches of up to 710 s on seeds 1 and 2, and
  the extra seed 5 was stopped. The cause was not traced.
- The crossing report and bitstream of seed 4 come from hand runs, not from the release's
  steps.
