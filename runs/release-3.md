# Release run of 8604ee0, stopped

Commit 8604ee0 registers the output ring's read tag, which set clk_lr on seed 1 of the
run of f0a1b47 (`release-2.md`). `make release` ran on a fresh clone of it with no
build folder from 12:38 UTC on 23 December 2026. It was stopped at 13:30, after the
routes of seeds 2, 3 and 4 had missed a link clock each and the cause was clear. The
route of seed 1, the coverage run and the netlist smoke test did not finish.

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Clocks | Hold worst (ps) | Hold < 0 | Route (s) |
|---|---|---|---|---|---|---|---|---|---|
| 3 | 106.2 | 129.9 | 114.8 miss | 80.7 | 53.9 | fail | 94 (clk_a) | 0 | 1843 |
| 2 | 108.4 | 117.9 miss | 126.6 | 86.2 | 55.5 | fail | 94 (clk_a) | 0 | 1505 |
| 4 | 105.8 | 125.1 | 119.2 miss | 80.6 | 54.4 | fail | 94 (clk_a) | 0 | 2184 |

The output ring's read is no longer among the paths over 8.0 ns. Every missing path
ends at a receiver's registered guard band, and starts at the side controller's
command select (`flow/setup_report.py` on the routed SDF of seed 3):

```
$gbuf$clk_lr/CLKO: 9967 same-clock endpoints, worst 8710 ps, 1 over 8333 ps
path 8710 ps: u_right.u_sweep.sel_match_... -> u_right.g_rx[2].u_rx.in_band_TRELLIS_FF_Q.DI
    wire  1559  u_right.u_sweep.sel_match_....Q
    (four LUTs of the receiver's command decode, 2.5 ns of wire)
    (the start bit's subtraction in two CCU2C cells, 1.0 ns of wire)
    cell   208  u_right.g_rx[2].u_rx.in_band_TRELLIS_FF_Q_DI_LUT4_Z.B
```

The band of 93821c3 was worked out from the start bit that the receiver would hold in
the next cycle, so the command decode that selects the new start bit and the
subtraction fell into one cycle. The same path was the worst clk_lr path of seed 3 in
the run of f0a1b47 (8.04 ns). In db62522 the band is computed from the start bit the
receiver holds, so the guard flag follows a change one cycle later. The flag is a host
status bit only. `release-4.md` is the run of that commit.

The steps that finished passed: synthesis (32,457 flip-flops, inside the budget), the
long runs (20,289 checks), the run at rate (211,932 checks), the four-state run
(127,152 checks), the crossing report (2,707 paths in 23 clock pairs, none over its
bound), hold and I/O checks on seeds 2 to 4, and the bitstream of seed 3.
