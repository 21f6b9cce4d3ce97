# Full runs, ninth round: seed-stage compares, spy start and hold after release 1.0

Release 1.0 (`release-1.md`) missed the sign-off rule on the array clock of seeds 1 and 2
(99.1 and 99.8 MHz) and on clk_lr of seed 4 (exactly 120.0 MHz), and seed 2 had one
block-RAM data input 72 ps short of hold. `flow/setup_report.py` on the release run's
SDFs gave the causes:

| Seed | Worst clk_a path | ps | Cause |
|---|---|---|---|
| 1 | `tower_sum` to `winner_copy[1]` | 10,090 | phi pair, 2x2 sum and compare chains, then the compare's feed-out cell, 1.0 ns of wire, a LUT and 0.8 ns of wire to the copy |
| 1 | `code_q` to `tower_sum` | 9,849 | 2.6 ns of wire, a two-level decode, the threshold compare, then its feed-out cell, a LUT and 2.3 ns of wire into the layer sum |
| 2 | `tower_sum` to `winner_copy[1]` | 10,023 | as on seed 1 |
| 3 | `own_bit` (xnum bit 0) to the spy write enable | 9,979 | the 12-bit xnum + 1 and its compare with the start crossing in front of the spy sequencer |

## Changes

- Every compare of the seed stage is one CCU2C chain in `seed_compare.v` whose last half
  gives the result as its sum, so a compare ends in a flip-flop of its own slice or goes
  straight to the layer sum's chain. This takes a feed-out cell, a LUT and one wire off
  the threshold-to-layer-sum and compare-to-copy paths.
- playspy registers its two start matches in every cycle and reads them only in a
  slot's last cycle. A simulation check stops the run if a match is read with another
  crossing's value (it fired on a copy whose playback match compared xnum + 3).
- The readout FIFOs' write data and address pass a hold LUT (N15).
- playback's output select has one copy of `play_on` per six links (`copy_clear.v`),
  because on seed 2 below the single flop drove 455 select inputs from 2.2 ns away.

A decode of the 6+2 codes with a PFUMX on the high scale bit, so that every value bit
is one LUT deep, was tried with the compares and taken out: router1 then left 28,656
arcs unrouted and made no progress for 1.2 million iterations on the seed stage alone,
while the same RTL without it routed normally.

## Runs

| Run | RTL | clk_a | clk_ll | clk_lr | clk_b | clk_o | Result |
|---|---|---|---|---|---|---|---|
| O0 | seed stage alone, release RTL (6df64fb), seed 1, `make -C sim/unit/trig ooc-seed` | 110.4 | | | | | routed, target 133 |
| O1 | seed stage alone with `seed_compare.v`, seed 1 | 118.1 | | | | | routed, target 133 |
| O2 | O1 with the PFUMX decode | | | | | | router1 stalled at 28,656 arcs, stopped |
| O3 | seed stage alone on f0a1b47, seeds 1 to 4 | 120.6, 121.2, 121.0, 121.5 | | | | | routed, target 133 |
| F2 | b909eca (compares, spy start, hold LUTs), seed 2 | 96.6 | 132.9 | 123.1 | 86.7 | 52.5 | routed; hold clean (worst +63 ps) |
| F3 | b909eca, seed 3 | 101.9 | 132.3 | 122.0 | 87.0 | 57.7 | every clock met; hold clean (worst +63 ps) |
| F4 | b909eca, seed 4 | 106.0 | 126.8 | 119.9 | 80.1 | 56.6 | clk_lr missed; hold clean (worst +94 ps) |

Run F2's worst array-clock paths:

```
$gbuf$clk_a/CLKO: 51263 same-clock endpoints, worst 10352 ps, 10 over 9500 ps
  10352 ps  play_on -> u_seeds.u_towers.code_q   (2.2 ns from the flop, 455 loads)
   9639 ps  u_seeds.u_seeds.winner_copy[3] -> u_seeds.u_windows.group_window
   9551 ps  u_seeds.u_seeds.tower_sum -> u_seeds.u_seeds.above
```

The compare cycle into the winner copies, the worst path of seeds 1 and 2 in the release
run, is no longer among the paths over 9.5 ns on F2. On F3 the worst array-clock path is
the code register into the layer sums (9.81 ns), the entry cycle with its two-level
decode and threshold compare. On F4 clk_lr misses by 0.1 MHz on the path of release 1.0's
seed 4: a receiver's start bit through the subtraction and compare of its guard band
into the 8:1 status word select of `stat_words` (8.34 ns). The path that limits F2 is the playback
select, which the release 1.0 netlist had as well (478 loads) but placed closer; the
copies of `play_on` are the answer to it and are in the release 1.1 commit. The hold
LUTs leave the block-RAM data inputs with positive hold slack on F2.

After F4 the guard band is registered (`link_rx.v`): `in_band` is computed from the
start bit that the receiver will hold in the next cycle and from the boundary input, so
the band follows the start bit in the same cycle as before while the subtraction leaves
the path into the status word select. The link unit tests pass on it; they do not fix
the band's exact cycle (a copy that set the band one cycle late passed them too). Seed 1
of b909eca and the first seeds of the registered guard band were still routing when the
build machine was restarted, and their results are lost; the release 1.1 run is the
first full run with the change.
