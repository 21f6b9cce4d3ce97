# Release run of 15ac4da

`make release RELEASE_ARGS="--jobs 9 --sim-cores 5"` was run once on commit 15ac4da, from
a fresh clone with no build folder, started at 18:56 UTC on 25 December 2026 on this
machine (15 cores). Against release 1.5 (9a52fcd, `release-8.md`) only `vme_slave` has
changed. Two flops that DS0* sets directly catch every high between two oscillator
edges. One ends the cycle under way on its sample, so a cycle that follows another
board's cycle, or one given up, is answered however short the DS0* high time between
them. The other keeps DTACK* and the buffer gated off from such a high to the end of
the cycle. The register bus strobes of an access whose DS0* was high at its start edge
or in the cycle before are dropped. The layout is a new place and route of the whole
design; no ECO was made, and none from an earlier layout is kept in the tree.

The release took 11,786 s and ended with 18 steps passed and 12 failed or skipped. It met
every clock on seed 2, the array clock at 100.3 MHz, and every simulation passed. The
routes of seeds 1 and 3, the committed seed, were stopped at 20:40 after more than 40
minutes in router batches of 700 to 1,600 s with no arcs gained, so the release's clock,
hold and I/O steps of those seeds and its crossing and bitstream steps, which take seed
3, did not run. Seed 4 routed and misses the array clock. The crossing report and the
bitstream of seed 2 were made by hand in the same clone.

## Place and route

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Clocks | Hold worst (ps) | Hold < 0 | I/O pins | I/O cells | Route (s) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 3 | stopped | | | | | | | | | | 4,830 at the stop |
| 1 | stopped | | | | | | | | | | 4,289 at the stop |
| 2 | 100.3 | 134.7 | 122.1 | 82.8 | 49.7 | pass | 94 (clk_a) | 0 | pass | pass | 7,013 |
| 4 | 95.8 miss | 138.7 | 127.7 | 88.6 | 51.5 | fail: clk_a missed | 63 (u_clocks.osc_buffer) | 0 | pass | pass | 7,011 |

The rows of seeds 2 and 4 are `flow/release_table.py`'s. Its verdict, "Seeds with every
clock and hold met: 2. Committed seed 3 and one of seeds 1, 2, 4: not met.", failed the
release-table step, since seed 3 has no results. Seed 3 stopped with 190,936 arcs
still to route in a batch of 1,578 s, and seed 1 with 202,111 in one of 1,002 s.
Seeds 2 and 4 had batches of up to 674 and 380 s and routed in 7,013 and 7,011 s.

Four extra routes of the release's netlist ran beside it with the same settings, from
19:08. Seed 7 routed in 6,620 s with the array clock at 82.0 MHz (clk_ll 132.9, clk_lr
124.2 MHz), five endpoints over 10 ns in the pile-up level, the worst at 12,198 ps.
Seeds 8, 5 and 6 stalled in the same way and were stopped at 20:09, 21:07 and 21:07,
with 216,954, 144,090 and 160,510 arcs left. The machine ran the coverage
step, a by-hand CI run at low priority and, until 19:40, the unit mutants beside them,
with a load of 18 to 25 on its 15 cores.

Seed 2 meets the array clock with 31 ps, on the same path family as every earlier
release: a ring word through the level's select LUT and the hit chain into the group
sum, nine LUT levels.

```
$gbuf$clk_a/CLKO: 52027 same-clock endpoints, worst 9969 ps, 0 over 10000 ps
path 9969 ps: g_ring[14].u_ring.word_TRELLIS_FF_Q_1 -> u_pileup.group_count_TRELLIS_FF_Q_7.DI
    wire  1214  g_ring[14].u_ring.word_TRELLIS_FF_Q_1.Q
    cell   208  u_playspy.g_select[7].level_select_LUT4_D_Z_LUT4_Z_2.B
    ...
    cell   208  u_pileup.sum_stage[1].bit_stage[0].used.u_twos.B
```

Seed 4 misses it by one endpoint on that path (worst 10,434 ps, from `g_ring[22]`).

`make crossings SEED=2` gave 2,860 paths in 24 clock pairs with none over its bound, and
`make pack SEED=2` a bitstream of 1,471,993 bytes after `bank_vccio.py`. The placement
picture, `release-9.png`, is of seed 2.

## Simulations

| Step | Result |
|---|---|
| `tb-long` | 40,641 passed, 0 failed, latency 18 in all 8 passes |
| `tb-rate` | 212,035 passed, 0 failed, latency 18, busy 25.9% against 26%, RO_STAT busy as predicted in 3,590 of 3,590 reads, 0 frames written invalid outside the window over 61 orbits |
| `tb-latency-phase` | 5,941 passed, 0 failed |
| `four-state` | 127,152 passed, 0 failed |
| `link-drift` | seeds 1 to 3 pass: 0 losses of alignment, smallest margins 42.8, 46.8 and 60.0 ps |
| `link-drift-mutant` | caught (39 unflagged frames) |
| `netlist-smoke` | 267 passed, 0 failed, latency 18 |
| `coverage` | 94.0% of 2,749 RTL lines over the short set of 22 runs, all passing (7,090 s); `vme_slave.v` 100% and `sequencer.v` 98.2% |

The clone of 15ac4da holds the new scenario `vme-other` in the short set, so the coverage
step ran it with the rest.

## Tests of the change

The checks below were written from the specification, separately from the RTL, and run on
the slave of release 1.5 (e9ac235), on the first mend (750aefc) and on 15ac4da's
(f7ae73b), seed 1.

| Check | e9ac235 | 750aefc | f7ae73b |
|---|---|---|---|
| `vme-other` | 32 of 304 failed: 263 of 400 cycles after another slot's cycle and 137 after a cycle given up unanswered | 6 of 282 failed: the buffer on towards the bus again after a short high | 278 passed, 0 failed |
| `vme-abandon`, with next reads 5 to 54 ns after the rise | 16 of 30 failed | 17 passed | 17 passed |
| `vme-release` | not run | 12 passed | 12 passed |
| `tb_vme` | 2,391 errors | 265 errors | 0 |

`make -C sim/unit/ctrl mutants` on f7ae73b catches 31 of 31 planted faults, ten of them
in `vme_slave`. A scratch bench of the failing input (not kept) missed 591 of 1,200
next cycles on e9ac235's slave and none on 750aefc's.

## An earlier start on 750aefc

The same release was first started at 17:19 on 750aefc, which had the first catcher but
not the kept catcher or the dropped strobes. While it ran, `vme-other` and the new cases
of `tb_vme` were written from the specification. On 750aefc they still failed after a
cycle given up with DS0* high for under 22 ns, a high that begins and ends between two
oscillator edges: a read given up with the buffer on towards the bus had the buffer on
again until the next edge (6 checks of `vme-other`), the edge that first saw the high
could set the DTACK* hold flop through a race in its set logic (92 DTACK* starts and 13
lost writes in `tb_vme`), and an access could start on lines already moved (58 in
`tb_vme`). f7ae73b mends all three, and that run was stopped at 18:47. Its seed 3 had
routed in 2,845 s at 95.4 MHz (worst 10,484 ps on the same path family), and its
`tb-long`, `tb-rate`, `four-state` and `link-drift` steps had passed with the figures
above. Its three other seeds and four extra seeds were still routing.

## What failed or was not run

- The committed seed 3 and seed 1 did not route: both stalled in router1 and were
  stopped. So the release's target of every clock on seed 3 and one other seed is not
  met, and its clock, hold, I/O, crossing and bitstream steps for seed 3 did not run.
  Seed 2 meets every clock with 31 ps on the array clock, a margin that leaves out clock
  skew. The cause of the stalls was not traced.
- The crossing report and bitstream of seed 2 come from hand runs, not from the
  release's steps.
- A by-hand run of `.ci/run` on a clone of 7322e99, at low priority beside the routes,
  failed its planted-fault step: four of its six checks ran past their 3,600 s limit.
  Every other step passed. A second run of the same commit at normal priority, from
  21:23 beside the coverage and netlist steps, passed every step (17 passed, 0 failed)
  in 1,423 s.
