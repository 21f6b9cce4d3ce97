# Release 1.2 run

`make release` was run once on commit b53ef6e, from a fresh clone with no build folder,
started at 22:18 UTC on 23 December 2026 on this machine (15 cores), beside a CI run of
`.ci/run` on another fresh clone of the same commit and four routes of an earlier commit
(`full-10.md`). When this record was written, at 00:38 UTC, the run had not ended: seed 2
was still routing, with 105 nets overused after about 6,800 s of routing, and the
coverage run and the netlist smoke test were still to finish. Every seed placed, the
legalisation watchdog saw no stall, and the array clock missed 100 MHz on every seed that
routed. The long cases failed in the testbench, not in the design (below).

Against release 1.1 (db62522, `release-4.md`) this commit adds the pile-up subtraction
with its level, bins and pedestal tables, retrained presets and 360-word parameter sets,
the crossing window of the link sides' edge measurements with its kept turn and the half
eye of runs open at a line end, the relock fault flag, the bound capture flip-flops and
the legalisation watchdog, and the new checks of the testbench.

## Place and route

Every seed used the settings of `make pnr` (static placer, router1, every clock
constrained, no allow-fail option). The run's own table step waits for all four seeds, so
the table below was written by `flow/release_table.py --seeds 3,1,4` on the run's build
folder.

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Clocks | Hold worst (ps) | Hold < 0 | I/O pins | I/O cells | Route (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 87.2 miss | 124.3 | 129.7 | 84.1 | 64.1 | fail: clk_a missed | 94 (clk_a) | 0 | pass | pass | 1572 |
| 1 | 88.3 miss | 128.4 | 135.2 | 86.9 | 58.8 | fail: clk_a missed | 94 (clk_a) | 0 | pass | pass | 4213 |
| 4 | 90.5 miss | 133.4 | 127.5 | 82.7 | 54.0 | fail: clk_a missed | 63 (u_clocks.osc_buffer) | 0 | pass | pass | 4385 |

Seeds with every clock and hold met: none.
Committed seed 3 and one of seeds 1, 4: not met. Seed 2 had not finished routing.


The array clock misses 100 MHz on every seed that finished, and the pile-up level unit
limits it on each. On seed 3 the worst path runs from the playback select, through the
word's level compare chain, into the first cycle's group sums, with 2.8 ns of wire from
the select flip-flop alone; twelve seed-finder paths into the window cutter also reach
10.5 ns there (`flow/setup_report.py` on the routed SDF):

```
$gbuf$clk_a/CLKO: 51895 same-clock endpoints, worst 11468 ps, 18 over 10000 ps   (seed 3)
     12  worst  10497 ps  u_seeds.u_seeds -> u_seeds.u_windows
      1  worst  11468 ps  u_playspy.g_select[1] -> u_pileup.group_count_TRELLIS_FF_Q_3
path 11468 ps: u_playspy.g_select[1].u_play_on.q_TRELLIS_FF_Q -> u_pileup.group_count_TRELLIS_FF_Q_3.DI
    wire  2800  u_playspy.g_select[1].u_play_on.q_TRELLIS_FF_Q.Q
    wire  2037  u_demux.g_link[8].u_pileup.in_a_LUT4_Z_4.F
    wire  1212  u_pileup.compare[8].u_hits.chain_cell[16].genblk1.last.u_ccu_S0_LUT4_Z.F
    wire  1132  u_pileup.sum_stage[0].c_LUT4_Z_1_D_LUT4_Z.F
$gbuf$clk_a/CLKO: 51895 same-clock endpoints, worst 11322 ps, 13 over 10000 ps   (seed 1)
      4  worst  11322 ps  u_playspy -> u_pileup
$gbuf$clk_a/CLKO: 51895 same-clock endpoints, worst 11051 ps, 7 over 10000 ps    (seed 4)
      6  worst  11051 ps  u_playspy -> u_pileup
```

The last attempt of `pileup-ooc.md` took the pedestal read out of the level's last cycle
and the group sums into its first. The full design went from 86.1 to 90.6 MHz on the
commit of `full-10.md` to 87.2 to 90.5 MHz here, so the limit moved from the last cycle
to the first without a gain. The link clocks keep 4 to 15 MHz over 120 MHz, and hold has
no endpoint below zero in `flow/hold_check.py` with the 300 ps skew it assumes inside one
clock.

Every seed left the static placer's two strict legalisations within 5 s
(`flow/pnr_watch.py` lines in each route log). On seed 3 the crossing report judged 2,851
paths in 23 clock pairs, none over its bound, `flow/check_io_cells.py` found L1A and BCR
in their input registers on the falling edge and the readout in 22 ODDRX1F cells, and
ecppack wrote the bitstream (1,468,495 bytes, bank 6 at 2.5 V). The placement picture of
seed 3 is `release-5.png` (lanes red and orange, seed path purple, left and right
receivers blue and green, rings light blue, demultiplexer cyan, readout brown, playback
and spy ochre, host grey).

## Simulations and synthesis

| Step | Result | Time (s) |
|---|---|---|
| synth-check | 58,987 LUT sites, 146 MULT18X18D, 95 DP16KD, 33,391 flip-flops, inside `flow/budget.txt` | 1,212 |
| unit-sizes | tower builder and seed finder 11,264 LUT sites, 1,660 over release 1.1 (`doc/design.rst`, Resources by unit) | 11 |
| tb-long | failed: 20,219 passed, 88 failed on the four release 1.1 long cases (below) | 72 |
| tb-rate | 211,943 checks, 0 failed, ARRIVAL_LAG 3, links 6 and 17 trained open at a line end, 0 frames written invalid outside the crossing window over 61 orbits, busy 25.9%, latency 19 | 384 |
| four-state | Icarus run with X propagation, 127,152 checks, 0 failed | 848 |
| link-drift | both sides at the real drift over the whole line and back, seeds 1 to 3: 0 frames changed and unflagged, 0 losses of alignment, smallest margin 42.8, 74.4 and 65.3 ps | 385 |
| link-drift-mutant | a receiver that writes measured frames valid fails the drift check, as it must | 55 |
| coverage | not finished: 9 of the short set's 13 runs in the coverage build had ended when this was written, all passing | |
| netlist-smoke | not started when this record was written (it waits for the coverage run's cores) | |

The long cases run 5,000 crossings, so they now cross the crossing window of every
orbit, and measurements write some of their frames invalid. The `sequence` scenario
that `make -C sim/tb long` used did not take those frames out of the model's
expectation, and all 88 failures are such frames or the events that read them. The
`long` scenario of afd7ad6 takes them out as the rate run does, and passes with 40,641
checks, 0 failed, on the same RTL with four more long cases that run the subtraction
(`pileup-long.md`). The rate case of this commit still ran the subtraction off; on
afd7ad6 it runs preset 1 with the subtraction on and passes with 212,035 checks.

## Not run or not met

The array clock is not met on any seed that routed, so the sign-off rule (the committed seed 3 and
one more) is not met. The pile-up unit's 960-site allowance is not met. The long set did
not pass inside this run. The seed stage's out-of-context aim of 133 MHz stays unmet, and
no floorplan places the seed path, the level unit, the window cutter or the lanes' input
registers.
