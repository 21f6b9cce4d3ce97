# Release 1.3 run

`make release RELEASE_ARGS="--jobs 9 --sim-cores 5"` was run once on commit 2d1788a,
from a fresh clone with no build folder, started at 21:33 UTC on 24 December 2026 on
this machine (15 cores), with the top-level short set, the side drift bench and later a
CI run going beside it. The clone was made before three commit messages below 2d1788a
were rewritten; its commit carried the same tree (ec49125), so every file the run used
is that of 2d1788a. Against release 1.2 (b53ef6e, `release-5.md`) this commit mends the
five faults of `port-defects.md` and closes gaps of the specification. The pile-up level
unit and the array clock are as they were.

All four seeds placed, left the static placer's strict legalisation within 5 s and
routed: seeds 2, 3 and 4 in 2,682 to 2,827 s and seed 1 in 3,678 s (whole steps, with
the placement). The array clock missed 100 MHz on every seed and the right link clock on
seed 3. The latency at one arrival phase and the drift bench failed (below).

## Place and route

Every seed used the settings of `make pnr`. The table is from `flow/release_table.py`
on the run's build folder.

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Clocks | Hold worst (ps) | Hold < 0 | I/O pins | I/O cells | Route (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 96.4 miss | 125.6 | 116.3 miss | 84.6 | 54.6 | fail: clk_a missed, clk_lr missed | 94 (clk_a) | 0 | pass | pass | 1723 |
| 1 | 86.2 miss | 123.6 | 128.7 | 93.5 | 54.6 | fail: clk_a missed | 94 (clk_a) | 0 | pass | pass | 2760 |
| 2 | 94.2 miss | 130.3 | 126.9 | 86.4 | 54.1 | fail: clk_a missed | 94 (clk_a) | 0 | pass | pass | 1799 |
| 4 | 88.8 miss | 135.9 | 125.3 | 92.5 | 55.4 | fail: clk_a missed | 63 (u_clocks.osc_buffer) | 0 | pass | pass | 1856 |

Seeds with every clock and hold met: none.
Committed seed 3 and one of seeds 1, 2, 4: not met.

The array clock misses 100 MHz on every seed, as in release 1.2: 86.2 to 96.4 MHz against
87.2 to 90.5 MHz there, with the same RTL in the
pile-up level unit. The RTL of this release adds a few flip-flops in the oscillator and
link domains, so the difference is placement, not design. The limits are the seed
finder's compares into the window cutter and the pile-up level's first cycle:

```
$gbuf$clk_a/CLKO: 51895 same-clock endpoints, worst 10375 ps, 7 over 10000 ps   (seed 3)
      4  worst  10375 ps  u_seeds.u_seeds -> u_seeds.u_windows
      1  worst  10339 ps  u_playspy.g_select[4] -> u_pileup.group_count_TRELLIS_FF_Q_11
$gbuf$clk_a/CLKO: 51895 same-clock endpoints, worst 10617 ps, 7 over 10000 ps   (seed 2)
      4  worst  10617 ps  u_seeds.u_seeds -> u_seeds.u_windows
$gbuf$clk_a/CLKO: 51895 same-clock endpoints, worst 11265 ps, 7 over 10000 ps   (seed 4)
      1  worst  11265 ps  u_playspy.g_select[0] -> u_pileup.group_count_TRELLIS_FF_Q_3
```

On seed 3 the right link clock misses as well, by one endpoint: the right controller's
drift compare (`due` in `link_sweep.v`, unchanged in this release) into a clock enable,
with 7.3 of its 8.6 ns in wire, 3.4 ns of it on one net from (123,44) to (81,69).

```
$gbuf$clk_lr/CLKO: 9991 same-clock endpoints, worst 8597 ps, 1 over 8333 ps
      1  worst   8597 ps  u_right.u_sweep -> u_right.u_sweep
```

The other seeds keep 3.6 to 15.9 MHz over 120 MHz on both link clocks. The new retiming
flip-flops of the edge-clock stop run on `c40_l` and meet 280 to 316 MHz against 40.
Hold has no endpoint below zero on any seed with the 300 ps skew that
`flow/hold_check.py` assumes. `flow/crossings.py` on seed 3 found 2,859 paths in 24
clock pairs, none over its bound; the new pair is the serializers' quiet request into
`clk_lr`. ecppack wrote 1,462,852 bytes from seed 3. The placement of seed 3 is
`release-6.png`.

## Simulations

| Step | Result |
|---|---|
| `tb-long` | 40,641 passed, 0 failed, latency 19 in all 8 passes |
| `tb-rate` | 212,035 passed, 0 failed, latency 19, busy 25.9% against 26%, RO_STAT busy as predicted in 3,590 of 3,590 reads, 0 frames written invalid outside the window over 61 orbits |
| `tb-latency-phase` | failed: 5,938 passed, 3 failed, latency 21 with the earliest links at 24.45 ns and 20 at the other 12 phases (read offset 6 from 8.9 to 22.36 ns, 7 at 24.45 and from 1.53 to 7.78 ns) |
| `four-state` | 125,753 passed, 0 failed |
| `link-drift` | failed on the bench, not on the design: 0 losses of alignment, but 4,693,283 to 6,858,744 frames per seed counted as changed, all from a neighbouring crossing (below) |
| `link-drift-mutant` | the mutant was caught (40 unflagged frames) |
| `coverage` | stopped unfinished at 23:25 UTC after 85 minutes, with 5 of its 18 runs ended, all passing |
| `netlist-smoke` | not started: it waits for the coverage run's cores, and the run was stopped (below) |

The drift bench judged every frame by the crossing in which it was written. The receiver
now writes a frame as soon as it is complete, so a link whose start bit moved from 12 to
13 bits into its window wrote the same slots a crossing later, and the bench counted all
its later frames as changed. 55306fe judges each frame by the crossing its ring slot
stands for and counts the frames written a crossing later than the link's first. `make
-C sim/drift release` on 55306fe, outside the release run: seeds 1 to 3 pass with 0
frames changed and unflagged, 0 losses of alignment and smallest margins of 42.8, 46.8
and 60.0 ps, and 2, 2 and 3 links wrote 2,457,658, 3,308,526 and 2,427,744 valid frames a
crossing later than their first. Such a link at the largest offset would lose those
words in the ring (README, Open).

## What failed or was not run

- The array clock on every seed, and the right link clock on seed 3.
- `tb-latency-phase`, by one crossing in one phase.
- `link-drift` in the run; it passes with the corrected bench outside the run.
- The release run's `coverage` ran the `equal-clocks` scenario of 2d1788a, which holds
  the bunch clock off for 50 ms and made that scenario run for more than 15 minutes;
  6299245 and later use a long RETURN_TIME instead.
- The run was stopped at 23:25 UTC, with coverage unfinished and the netlist smoke test
  not started, so that the machine could serve the CI run and a separate netlist smoke
  test. That test, `make -C sim/tb netlist` on 55306fe (the same RTL, with its own
  synthesis), passed 267 checks, 0 failed, latency 19, in 62 s of simulation.
