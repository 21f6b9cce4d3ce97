# Release run of e5fedfe

`make release RELEASE_ARGS="--jobs 9 --sim-cores 5"` was run once on commit e5fedfe, from
a fresh clone with no build folder, started at 01:54 UTC on 25 December 2026 on this
machine (15 cores), with a CI run and later two extra routes of the same netlist beside
it. Against release 1.3 (2d1788a, `release-6.md`) this commit reads the output ring two
crossings after its write, keeps a crossing of read offset at timing-in for start bits
11 or more bits into their window, adds the `bit-step` scenario, gives the playback
select one copy per pair of links and the pile-up level six copies of its setting, and
removes three duplications in the clock and reset code and the testbench.

Seed 2 routed in 3,291 s of router time and misses the array clock. On seeds 1, 3 and 4
router1 stopped making progress, and they were stopped by hand (below). The simulations,
coverage and the netlist smoke test passed.

## Place and route

| Seed | clk_a (100 MHz) | clk_ll (120 MHz) | clk_lr (120 MHz) | clk_b (40 MHz) | clk_o (40 MHz) | Hold worst (ps) | Hold < 0 | I/O pins | I/O cells | Router (s) |
|---|---|---|---|---|---|---|---|---|---|---|
| 3 | not routed | | | | | | | | | stopped |
| 1 | not routed | | | | | | | | | stopped |
| 2 | 90.3 miss | 138.2 | 131.1 | 80.5 | 50.3 | 94 (clk_a) | 0 | pass | pass | 3,291 |
| 4 | not routed | | | | | | | | | stopped |

The table is `flow/release_table.py`'s, which marks the three seeds missing. All four
placed and left the static placer's strict legalisation within 5 s. In routing, seeds 1,
3 and 4 first progressed as seed 2 did (2 to 6 s per 1,000 arcs), then spent 260 to
1,350 s on each batch of 1,000 arcs with the number of arcs left no longer falling:

```
seed1 Info:     284000 |    69680     212492 |  719   281 |    121059|    1352.55    3152.00|
seed3 Info:     191000 |    46174     144822 |  599   401 |    171055|    1130.80    3631.21|
seed4 Info:     176000 |    50432     125567 |  653   347 |    193197|     599.77    3576.14|
```

At that rate none of them could finish inside `PNR_TIMEOUT` (3 hours), so they were
stopped at 03:39 UTC, 5,360 s into their steps, which the release counts as failed
routes. The cause was not traced. A route of seed 3 on the RTL of 6b52ece, before this
commit's timing changes, slowed the same way at 58,055 arcs left and was stopped for
this run. The crossing report and the bitstream take seed 3's route, so the release did
not run them; both were run by hand on seed 2 (below).

Seed 2's array clock misses at 90.3 MHz, against 94.2 MHz on the same seed of 6b52ece's
RTL. Eight endpoints are over 10 ns, all but one in the pile-up level's first cycle:

```
$gbuf$clk_a/CLKO: 51991 same-clock endpoints, worst 11074 ps, 8 over 10000 ps
      1  worst  11074 ps  u_playspy.g_select[4] -> u_pileup.group_count_TRELLIS_FF_Q_3
      1  worst  10435 ps  g_ring[2].u_ring -> u_pileup.group_count_TRELLIS_FF_Q_1
      1  worst  10050 ps  data_lag_TRELLIS_FF_Q -> u_readout.u_slices
path 11074 ps: u_playspy.g_select[4].u_play_on.q_TRELLIS_FF_Q -> u_pileup.group_count_TRELLIS_FF_Q_3.DI
    wire  2325  u_playspy.g_select[4].u_play_on.q_TRELLIS_FF_Q.Q
    cell   208  u_demux.g_link[8].u_pileup.in_a_LUT4_Z_3.D
    wire  2486  u_demux.g_link[8].u_pileup.in_a_LUT4_Z_3.F
    cell   401  u_pileup.compare[8].u_hits.chain_cell[4].genblk1.middle.u_ccu$CCU2_COMB1.D
```

The select copies per pair of links did not shorten these paths, because synthesis
folds the word select into the demultiplexer's subtraction inputs, and that LUT feeds
both the demultiplexer's chains and the level's, which are placed apart. The level's
setting no longer shows among the worst paths (on seed 4 of 6b52ece's RTL it was
10,468 ps). c45242e gives the level its own select; its trial routes are in
`release-7-trial.md`.

Two more routes of the release's netlist were run beside it with the same settings, on
seeds 5 and 6, to see whether the stall belongs to the netlist. Seed 6 routed in 4,431 s
of router time, with batches of up to 65 s near the end, and gives the same picture as
seed 2: clk_a 90.2 MHz, clk_ll 136.5, clk_lr 129.9, clk_b 82.5 and clk_o 51.6 MHz, and its
five endpoints over 10 ns all run from a select copy into the level's group counts
(worst 11,081 ps). Seed 5 slowed the same way near its end (batches of 300 to 540 s with 3,000 arcs left) but finished after 6,489 s of router time: clk_a 94.3 MHz, clk_ll 139.2, clk_lr 124.6, clk_b 78.4 and clk_o 61.2 MHz, and its four endpoints over 10 ns again run from a select copy into the group counts (worst 10,601 ps).

Done by hand on seed 2's route, outside the release's steps: `flow/crossings.py` found
2,859 paths in 24 clock pairs, none over its bound, and ecppack wrote 1,463,297 bytes
after `bank_vccio.py`. The placement of seed 2 is `release-7.png`.

## Simulations

| Step | Result |
|---|---|
| `tb-long` | 40,641 passed, 0 failed, latency 18 in all 8 passes |
| `tb-rate` | 212,035 passed, 0 failed, latency 18, busy 25.9% against 26%, RO_STAT busy as predicted in 3,590 of 3,590 reads, 0 frames written invalid outside the window over 61 orbits |
| `tb-latency-phase` | 5,941 passed, 0 failed: 19 crossings at ten phases and 20 at 20.28, 22.36 and 24.45 ns (read offset 7) |
| `four-state` | 125,753 passed, 0 failed |
| `link-drift` | seeds 1 to 3 pass: 0 frames changed and unflagged, 0 losses of alignment, smallest margins 42.8, 46.8 and 60.0 ps; 2, 2 and 3 links wrote 2,457,658, 3,308,526 and 2,427,744 valid frames a crossing later than their first |
| `link-drift-mutant` | caught (39 unflagged frames) |
| `coverage` | 93.9% of 2,723 RTL lines over the short set of 19 runs, all passing (5,676 s) |
| `netlist-smoke` | 267 passed, 0 failed, latency 18 |

The drift bench has no read side and does not know where each link's start bit sat in
its window when the run began, so whether the timing-in rule would have kept the words
of the links that wrote a crossing later is not judged there (`bit-step` covers the
case with whole-bit steps).

The release's steps, from its log: synth, unit sizes, the route of seed 2, its hold and
I/O checks and every simulation step passed. The three other routes failed, their
checks and the crossing and pack steps were skipped, and the clock step of seed 2 and
the table failed.

## What failed or was not run

- Seeds 1, 3 and 4 did not route and were stopped. The release therefore has one routed
  seed, and the committed seed 3 has no result.
- The array clock misses on seed 2.
- The crossing report and the bitstream are from seed 2, run by hand.
