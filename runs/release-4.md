# Release 1.1 run

`make release` was run once on commit db62522, from a fresh clone with no build folder,
started at 13:30 UTC on 23 December 2026 on this machine (15 cores). It ended at 16:36
after 11,180 s with 22 steps passed and 5 failed: the route of seed 1, its three checks,
which were skipped and count as failed, and the release table, which fails on a missing
seed. Seed 1
entered the static placer's strict legalisation of 37,515 cells before 15:19 and never
left it, and the flow's three-hour limit ended it (`route-seed1 fail 10801 s`). The
other three seeds reached that step after about 560 placer iterations with the same
overlap (about 10% of the LUTs) and went on to route. A CI run of `.ci/run` on
another fresh clone of the same commit ran beside it and passed in 565 s. The three
finished routes took 2,365 to 3,622 s of routing each, side by side with the
simulations.

Against the run of f0a1b47 (`release-2.md`) this commit registers the output ring's
read tag (8604ee0) and computes each receiver's guard band from the start bit it holds
(db62522). The run of 8604ee0 between them is `release-3.md`.

## Place and route

Every seed used the settings of `make pnr` (static placer, router1, every clock
constrained, no allow-fail option). The table is the run's `build/release/table.md`.

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Clocks | Hold worst (ps) | Hold < 0 | I/O pins | I/O cells | Route (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 100.3 | 133.4 | 139.3 | 81.3 | 56.6 | pass | 94 (clk_a) | 0 | pass | pass | 3622 |
| 1 | missing | missing | missing | missing | missing | missing | missing | missing | missing | missing | missing |
| 2 | 107.5 | 137.0 | 142.5 | 81.8 | 61.4 | pass | 63 (u_clocks.osc_buffer) | 0 | pass | pass | 2730 |
| 4 | 106.3 | 133.1 | 144.4 | 82.3 | 55.6 | pass | 94 (clk_a) | 0 | pass | pass | 2365 |

Seeds 3, 2 and 4 meet every clock and hold, so the sign-off rule (the committed seed 3
and one more) is met. No endpoint of the three seeds is below zero in `flow/hold_check.py` with the
300 ps skew it assumes inside one clock. The 240 MHz edge clocks drive only the 40
gearing cells (36 IDDRX2F with DELAYF, 4 ODDRX2F), which `flow/iofreeze/check_io.py`
finds on their pins; nextpnr-ecp5 reports no clock for them, so no register path on
them is timed.

The link clocks now have 11 to 20% of margin on seeds 3, 2 and 4. On f0a1b47 they had 2
to 7% on the seeds that met, and the two changes took out the paths that set them. The array
clock keeps 0.3% on seed 3, where the worst path is the calibration's multiplier into
the energy code register, with 5.3 ns of wire over six LUTs (`flow/setup_report.py` on
the routed SDF):

```
$gbuf$clk_a/CLKO: 51274 same-clock endpoints, worst 9971 ps, 1 over 9700 ps
path 9971 ps: u_calib.u_mult1.u_mult -> u_calib.code5_TRELLIS_FF_Q_12.DI
    cell   656  u_calib.u_mult1.u_mult.CLK0
    wire  1350  u_calib.u_mult1.u_mult.P15
    ...
    wire  2341  u_calib.code5_..._S0_LUT4_Z.F
```

On seed 3 the crossing report judged 2,707 paths in 23 clock pairs, none over its
bound, `flow/check_io_cells.py` found L1A and BCR in their input registers on the
falling edge and the readout in 22 ODDRX1F cells, and ecppack wrote the bitstream
(1,435,562 bytes, bank 6 at 2.5 V). The placement picture of seed 3 is `release-4.png`
(lanes red and orange, seed path purple, left and right receivers blue and green, rings
light blue, demultiplexer cyan, readout brown, playback and spy ochre, host grey).

## Simulations and synthesis

| Step | Result | Time (s) |
|---|---|---|
| synth-check | 56,465 LUT sites, 146 MULT18X18D, 95 DP16KD, 32,457 flip-flops, inside `flow/budget.txt` | 378 |
| unit-sizes | `doc/design.rst`, Resources by unit | 5 |
| tb-long | four long cases (one per preset), 20,289 checks, 0 failed, latency 19 in all four passes | 47 |
| tb-rate | 211,932 checks, 0 failed, with the frames that measurements wrote invalid dropped from the expectation (`rate-3.md`) | 285 |
| four-state | Icarus run with X propagation, 127,152 checks, 0 failed | 350 |
| coverage | 91.9% of 2,484 RTL lines over the short set, every set passing | 3,094 |
| netlist-smoke | the tau case on the synthesized netlist, 173 checks, 0 failed, latency 19 | 1,668 |

## Not run or not met

The seed stage alone reaches 120.6 to 121.5 MHz out of context on four seeds of
f0a1b47, whose seed path is that of this commit, against its aim of 133 MHz
(`full-9.md`). No floorplan places the seed path, the window cutter or the lanes' input
registers. The guard flag's exact cycle is not checked by any testbench. Seed 1 gave no
placement, so it has no figures. The static placer's legalisation has no limit of its
own, and the only bound on it is the flow's three-hour limit per route.
