# Release 1.0 run

`make release` was run once on commit a1d0d3b, from a fresh clone with no build folder
(`/var/cache/harnosand-tau/release/r2`), started at 04:06 UTC on 23 December 2026 on
this machine (15 cores), and ended at 06:42 after 9,393 s with 23 steps passed and 4
failed: tb-rate, the clock steps of seeds 1 and 2 and the hold step of seed 2. A CI run
of `.ci/run` on another fresh clone of the same commit ran beside it for its first 23
minutes. The routes took 2,810 to 3,764 s each, side by side, and the simulations
shared three cores, so coverage and the netlist smoke test ran last.

## Place and route

Every seed used the settings of `make pnr` (static placer, router1, every clock
constrained, no allow-fail option). The table is `flow/release_table.py` on the run's
reports. The run itself wrote the same table with seed 4 as passing, because
`check_pnr.py` then compared the report's rounded figure only. On seed 4 the report gives
clk_lr exactly its constraint (120.0048 MHz) while nextpnr's own verdict is FAIL:

```
ERROR: Max frequency for clock '$glbnet$clk_lr': 120.00 MHz (FAIL at 120.00 MHz)
```

`check_pnr.py` (09a72ee) and `release_table.py` (5031df9) now take nextpnr's verdict, and
the table below is theirs on the release run's unchanged reports.

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Clocks | Hold worst (ps) | Hold < 0 | I/O pins | I/O cells | Router (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 100.2 | 123.5 | 133.3 | 86.6 | 60.7 | pass | 94 (clk_a) | 0 | pass | pass | 1727 |
| 1 | 99.1 miss | 129.2 | 126.0 | 79.1 | 63.3 | fail: clk_a missed | 94 (clk_a) | 0 | pass | pass | 2540 |
| 2 | 99.8 miss | 127.6 | 129.3 | 88.0 | 63.1 | fail: clk_a missed | -72 (clk_a) | 1 | pass | pass | 2344 |
| 4 | 102.8 | 131.0 | 120.0 miss | 86.3 | 62.1 | fail: clk_lr missed | 63 (u_clocks.osc_buffer) | 0 | pass | pass | 2809 |

The committed seed 3 meets every clock and hold. None of the other three does, so the
sign-off rule (seed 3 and one more) is not met: seeds 1 and 2 miss the array clock by 0.9
and 0.2 MHz, and seed 4 misses clk_lr by less than the report's rounding. The 240 MHz
edge clocks drive only the 40 gearing cells (36 IDDRX2F with DELAYF, 4 ODDRX2F, placed
on their pins as `flow/iofreeze/check_io.py` confirms); nextpnr-ecp5 reports no clock
for them, so no register path on them is timed.

Seed 3's array clock has 21 ps of margin. Its worst paths, from `flow/setup_report.py`
on the routed SDF:

```
$gbuf$clk_a/CLKO: same-clock worst 9979 ps
     1   9979 ps  u_probe_a.own_bit -> u_playspy.spy_frame_we
     1   9832 ps  u_seeds.u_seeds.tower_sum -> u_seeds.u_seeds.winner_copy[1]
     1   9720 ps  u_seeds.u_towers.code_q -> u_seeds.u_seeds.tower_sum
```

Seed 2's hold endpoint at -72 ps is a data input of the readout's data FIFO block RAM
(`u_readout.u_data.mem`, DIB9), 456 ps after the clock against its 228 ps of hold and the
300 ps of skew that `flow/hold_check.py` assumes. Block-RAM data inputs have no hold
LUT, unlike the LUT-RAM write addresses, and every other endpoint of the four seeds has
at least +63 ps.

On seed 3 the crossing report judged 2,707 paths in 23 clock pairs, none over its
bound, `flow/check_io_cells.py` found L1A and BCR in their input registers on the
falling edge and the readout in 22 ODDRX1F cells, and ecppack wrote the bitstream
(1,433,151 bytes, bank 6 at 2.5 V).

## Simulations and synthesis

| Step | Result | Time (s) |
|---|---|---|
| synth-check | 56,088 LUT sites, 146 MULT18X18D, 95 DP16KD, 32,553 flip-flops, inside `flow/budget.txt` | 963 |
| unit-sizes | `doc/design.rst`, Resources by unit | 7 |
| tb-long | four long cases (one per preset), 20,289 checks, 0 failed, latency 19 in all four passes | 92 |
| tb-rate | fails, 211,781 passed and 152 failed, as in `runs/rate-2.md` | 494 |
| four-state | Icarus run with X propagation, 127,152 checks, 0 failed | 630 |
| coverage | 91.9% of 2,467 RTL lines over the short set, every set passing (largest uncovered blocks: initialisation functions of the lane multipliers and adder tree, the readout's settle and stop branches, the counter-clear reads of the register file) | 4650 |
| netlist-smoke | the tau case on the synthesized netlist, 173 checks, 0 failed, latency 19 | 2593 |

The placement picture of seed 3 is `release-1.png` (lanes red and orange, seed path
purple, left and right receivers blue and green, rings light blue, demultiplexer cyan,
readout brown, playback and spy ochre, host grey).

## Not run or not met

The array clock meets 100 MHz on two seeds of four, and only seed 3 meets every clock.
The seed stage alone was not run out of context on this commit; on 786ad91 it reached 114.5 MHz against 133. No floorplan
places the seed path, the window cutter or the lanes' input registers.
