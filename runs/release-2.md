# Release run of f0a1b47

`make release` was run once on commit f0a1b47 (the changes of `full-9.md` with the
registered guard band), from a fresh clone with no build folder, started at 11:47 UTC on
23 December 2026 on this machine (15 cores). It ended at 13:16 after 5,298 s with 26
steps passed and one failed, the clock step of seed 1. A CI run of `.ci/run` on another
fresh clone of the same commit ran beside it and passed in 580 s. The routes took 1,015
to 1,334 s of routing each, side by side.

## Place and route

Every seed used the settings of `make pnr` (static placer, router1, every clock
constrained, no allow-fail option). The table is the run's `build/release/table.md`.

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Clocks | Hold worst (ps) | Hold < 0 | I/O pins | I/O cells | Route (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | 103.6 | 123.6 | 124.3 | 83.7 | 53.4 | pass | 63 (u_clocks.osc_buffer) | 0 | pass | pass | 1015 |
| 1 | 106.2 | 126.4 | 114.6 miss | 76.9 | 57.9 | fail: clk_lr missed | 94 (clk_a) | 0 | pass | pass | 1160 |
| 2 | 104.8 | 127.9 | 124.3 | 81.5 | 58.2 | pass | 94 (clk_a) | 0 | pass | pass | 1334 |
| 4 | 100.8 | 127.0 | 122.3 | 81.6 | 60.2 | pass | 94 (clk_a) | 0 | pass | pass | 1152 |

Seeds 3, 2 and 4 meet every clock and hold, so the sign-off rule (the committed seed 3
and one more) is met on this commit. No endpoint of the four seeds is below zero in
`flow/hold_check.py` (300 ps skew assumed), and the block-RAM data input that missed hold
on seed 2 of release 1.0 now has positive slack.

Seed 1 misses clk_lr on one path, from the right timebase's crossing count through the
output ring's read address and LUT-RAM read into the frame register
(`flow/setup_report.py` on the routed SDF):

```
$gbuf$clk_lr/CLKO: 9963 same-clock endpoints, worst 8726 ps, 19 over 8333 ps
path 8726 ps: u_right.u_timebase.xnum_TRELLIS_FF_Q_5 -> u_out_ring.tx_frame_TRELLIS_FF_Q_22.DI
    wire  2996  u_right.u_timebase.xnum_TRELLIS_FF_Q_5.Q
    cell   208  u_out_ring.want_LUT4_Z_1.C
    ...
```

The same path is among the worst clk_lr paths of seeds 2 and 4 (8.05 and 8.10 ns). The
read tag is registered in 8604ee0, and `release-3.md` is the run of that commit. The
worst array-clock path of seed 4 (9.93 ns) runs from a ring word through the
demultiplexer's code and flag decode into the tower builder's code register, with 8.3
ns of wire over five LUTs.

On seed 3 the crossing report judged 2,707 paths in 23 clock pairs, none over its
bound, `flow/check_io_cells.py` found L1A and BCR in their input registers on the
falling edge and the readout in 22 ODDRX1F cells, and ecppack wrote the bitstream
(1,432,556 bytes, bank 6 at 2.5 V).

## Simulations and synthesis

| Step | Result | Time (s) |
|---|---|---|
| synth-check | 56,627 LUT sites, 146 MULT18X18D, 95 DP16KD, 32,453 flip-flops, inside `flow/budget.txt` | 318 |
| tb-long | four long cases (one per preset), 20,289 checks, 0 failed, latency 19 in all four passes | 51 |
| tb-rate | 211,932 checks, 0 failed, with the frames that measurements wrote invalid dropped from the expectation (`rate-3.md`) | 276 |
| four-state | Icarus run with X propagation, 127,152 checks, 0 failed | 300 |
| coverage | 91.9% of 2,482 RTL lines over the short set, every set passing | 2,781 |
| netlist-smoke | the tau case on the synthesized netlist, 173 checks, 0 failed, latency 19 | 1,600 |
