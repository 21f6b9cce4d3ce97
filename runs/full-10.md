# Full design with the pile-up subtraction, first place and route

The first full run with the pile-up subtraction placed and routed commit 3264708 on four
seeds with the `make pnr` settings (static placer, router1, the bound capture flip-flops of
`runs/placer-stall.md` and its legalisation watchdog). Its level unit is the P4 version of
`runs/pileup-ooc.md`: counts of four links registered in the slot's first cycle, and the
count sum, bin table and pedestal RAM read in its last cycle. The link sides carry the
crossing window of 35328aa. The run was made to see where the full design stands before
the pedestal read was moved out of the slot.

## Result

| Seed | clk_a | clk_ll | clk_lr | clk_b | clk_o | Legalisation |
|---|---|---|---|---|---|---|
| 1 | 90.6 | 130.2 | 129.8 | 81.9 | 57.6 | 5 s |
| 2 | 89.6 | 136.7 | 124.9 | 84.2 | 55.6 | 0 s |
| 3 | 86.1 | 126.3 | 131.6 | 84.7 | 55.2 | 0 s |
| 4 | 86.8 | 130.8 | 133.4 | 83.1 | 55.5 | 5 s |

Every seed placed, and the watchdog saw each strict legalisation end within 5 s. The link
clocks keep 5 to 17 MHz over 120 MHz with the window logic in the receivers' controllers,
and hold has no endpoint below zero on any seed (`flow/hold_check.py`, 300 ps skew
assumed). The synthesis took 60,024 LUTs in nextpnr's count (72% of the device).

The array clock misses 100 MHz on every seed, and nothing but the level unit causes it.
On seeds 1, 2 and 4 all 48 paths over 10 ns end at the 48 pedestal flip-flops, on seed 3 the
same 48 and one seed-finder path at 10.02 ns:

```
$gbuf$clk_a/CLKO: 52051 same-clock endpoints, worst 11164 ps, 48 over 10000 ps   (seed 2)
path 11164 ps: u_pileup.quad_TRELLIS_FF_Q_25 -> u_pileup.pedestal_TRELLIS_FF_Q_37.DI
    wire  1042  u_pileup.quad_TRELLIS_FF_Q_25.Q
    wire   971  u_pileup.sum_stage[2].bit_stage[1].used.u_twos.F
    wire  1230  u_pileup.sum_stage[3].c_LUT4_Z_1.F
    wire  1043  u_pileup.sum_stage[3].bit_stage[3].used.u_ones.F
```

The full design gives about what the unit gave alone (88.3 and 83.0 MHz out of context on
seeds 1 and 2), so the out-of-context run of the seed path with the demultiplexer and the
level is a fair guide here. The pedestal read was then moved behind a registered bin into
the next slot and the group sums into the first cycle (P5 and P6 of `runs/pileup-ooc.md`,
93.8 and 103.1 MHz out of context), which is the RTL of the release run
(`runs/release-5.md`).

## Not checked

The I/O and crossing checks, the bitstream and the simulations were not run on this
commit; the release run covers them on the next.
