# Full runs, seventh round: merged interface work, hold and crossing checks

This round merged the interface and recovery changes (I/O-cell trigger capture and
readout launch, the arrival lag register, the preset table, the gearing start and relock
check, the centred link tracking, the idle frames until traffic) and reworked the
routed-design checks. All runs use the settings of `make pnr` (static placer, router1,
every clock constrained) on this machine.

## Checks of the routed design

The hold check, the setup report and the crossing report now share one walk of the SDF
(`flow/sdf_paths.py`) that keeps an arrival per launching clock. Two things changed in
what the reports see. A LUT RAM's read address is followed through the RAM to its output,
which the earlier walk stopped at because the cell has a clock pin, and the RAM's output
is launched from its write clock with the WCK-to-F delay of the Trellis database (806 to
823 ps at speed 7), which nextpnr's SDF leaves out. The crossing report judges every
path of each clock pair against the pair's bound instead of nextpnr's largest delay.

On the rerun of seed 3 of def8169 (run N3 of `full-5.md`) the setup and hold figures of
the array clock did not change (30 endpoints over 10 ns, worst 10,483 ps; 12 hold
endpoints at -5 ps), while the setup report grew from 46,962 to 50,553 endpoints. The
crossing report found 2,707 paths in 23 clock pairs. The alignment rings' paths, from the
link clock through the RAM into the array register, reach 7.35 ns and failed the 5 ns
bound of the old list, which had been a guess at the margin, not a limit. `link_ring.v`
derives the limit: the slot is read 12.5 ns less the link clock's lag `d` (under 4.2 ns)
after its write, so the bound is now 8.3 ns. The check was seen to fail on the old bound
(74 and 98 paths over) and on a copy of the list with the configuration bound cut to 4 ns
(34 paths over).

```
FAIL clk_ll -> clk_a: 216 paths, 74 over the bound, worst 6.94 ns (bound 5.0 ns; ...)
FAIL clk_lr -> clk_a: 216 paths, 98 over the bound, worst 7.35 ns (bound 5.0 ns; ...)
crossings: 23 clock pairs, 2707 paths, 2 pair(s) failing
```

## Hold at the LUT RAMs

The 12 hold endpoints at -5 ps were write addresses of lane 1's dense-layer weight RAMs.
The copy register sat 170 ps of wire from the RAM, so the address arrived 603 ps after
the clock against 308 ps of hold and the 300 ps of skew that the check assumes. Every
write address of the lanes' LUT RAMs now passes through a LUT of its own
(`rtl/common/hold_delay.v`, 112 LUTs). On the next run (M1 below) the array clock had no
hold endpoint below +94 ps, and the same -5 ps appeared on four write addresses each of
the two link sweeps' LUT RAMs, which then got the same LUTs.

## Runs

| Run | RTL | Seed | clk_a (100) | clk_ll (120) | clk_lr (120) | clk_b (40) | clk_o (40) | Hold below 0 |
|---|---|---|---|---|---|---|---|---|
| R3 | def8169, rerun | 3 | 95.39 | 126.52 | 128.58 | 103.20 | 61.05 | 12 (clk_a) |
| M1 | 1e3fb0d: I/O cells, arrival lag, presets, lane hold LUTs | 3 | 92.22 | 123.81 | 129.55 | 98.25 | 61.23 | 8 (link sweeps) |
| M2 | d8c1c17: all of the above, gearing start, relock check, centred tracking, idle frames until traffic, registered lag, sweep hold LUTs | 3 | 87.17 | 125.08 | 134.03 | 85.38 | 63.37 | 4 (lane 1 head layer) |

On M1, `flow/check_io_cells.py` passed on the whole routed design: L1A and BCR are taken
by the input registers at their pads on the falling edge, and the 22 readout cells are
ODDRX1F on one clock branch. The crossing report passed (23 pairs, 2,726 paths). The
array clock's worst path, 10.84 ns, ran from the ring offset setting through the new
arrival lag sum into the slice buffer's age compare; that sum is now a register. The
other 12 endpoints over 10 ns were the seed stage (nine from the ranking into the window
cutter).

M2 is the design as it stands (`full-7.png`, lanes red and orange, seed path purple).
It packs 57,453 LUTs and 32,016 flip-flops. `flow/check_io_cells.py` and the crossing
report (2,705 paths) pass again. The array clock lost 8 MHz against def8169 on the same
seed. 19 endpoints miss 10 ns:

```
$gbuf$clk_a/CLKO: 50654 same-clock endpoints, worst 11472 ps, 19 over 10000 ps
     16  worst  10483 ps  u_seeds.u_seeds -> u_seeds.u_windows
      2  worst  10516 ps  u_seeds.u_seeds -> u_seeds.u_seeds
      1  worst  11472 ps  u_readout.u_slices -> u_readout.u_slices
```

The worst is the slice buffer's room check, a chain of three carry chains from the
`future` register, and the ranking into the window cutter comes next, as in the trial of
`full-5.md`. The hold check shows -5 ps on four write addresses of lane 1's head-layer
weight RAMs, whose write bus was left without the hold LUTs; the convolution, dense and
bias buses and the link sweeps now have none below +94 ps.

The six-cycle seed stage of `full-6.md`, merged onto this design with the window slices'
boxes dropped from the floorplan (synthesis 56,276 LUT sites, 33,432 flip-flops), passed
the short set and the unit sets, and CI on a fresh clone (15 steps). Its seeds 3, 2 and
1 were placed and routed beside M2. After 41 to 48 minutes of routing they still had
184,000 to 190,000 arcs to route against M2's finish after 39 minutes, and they were
stopped when the round closed. Seed 2 of M2 had 128,598 arcs left after 42 minutes and
was stopped too.

## What was not run

No run of this round was made from a clean checkout, and no seed other than 3 of M1 or
M2 finished. The netlist smoke test, coverage and the four-state run were not repeated on this
round's RTL.
