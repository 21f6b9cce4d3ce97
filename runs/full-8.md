# Full runs, eighth round: array-clock paths after the merged interface work

Run M2 of `full-7.md` (d8c1c17, seed 3) left the array clock at 87.17 MHz. Its setup
report (`flow/setup_report.py` on the routed SDF) gave these causes and fixes:

| M2 path | Worst | Cause | Change |
|---|---|---|---|
| slice buffer room check | 11.47 ns | Gray decode, level subtraction, add and compare in one cycle | data FIFO's read pointer registered in binary, level registered, compared with a limit set at S_TAKE |
| data FIFO full flag into the RAM write | 9.98 ns | same Gray decode and subtraction | as above |
| ranking into the window slices' shift | 10.48 ns | the seed's shift picked from the ranking result, then 2.75 ns of wire to eight slices | each slice registers the four group shifts and picks one beside the code pick in the last cycle |
| compare cycle into the winner copies | 10.52 ns | three carry chains, then 1.98 ns of wire to the copy | tried: copies fed from the compare registers (taken back, below) |
| code register into the layer sums | 9.93 ns | 3.7 ns of wire from a code register that also feeds the window cutter | tried: a copy of the codes for the cutter (taken back, below) |
| tag-error counter, slice-buffer RAM read | 9.8, 9.6 ns | group sum and add in one cycle, RAM output into the entry pick | group sum and RAM outputs registered (from the sixth round) |

Lane 1's head-layer write address got the hold LUT of the other weight buses. The
readout unit test now fails on any entry written into a full data FIFO (seen on a FIFO
that reports full at 32 entries). `seed_path_tb` (2,353 checks), the negative tests, the
unit sets and the short set passed on the branch.

## Runs

| Run | RTL | Seed | clk_a (100) | clk_ll (120) | clk_lr (120) | clk_b (40) | clk_o (40) | Hold | Result |
|---|---|---|---|---|---|---|---|---|---|
| T3, T1 | 786ad91 (all changes above) | 3, 1 | | | | | | | placed (clk_a 78.7 and 72.6 MHz estimated), stopped while routing after 82 min, with 128,000 and 33,000 arcs left |
| P3 | 627aefc, `make place-report` | 3 | 78.3 estimated | 119.3 | 107.5 | 77.2 | 42.7 | | placement only |
| R1-3 | bc20c55 (above, with the register fixes N10 to N14) | 3 | 95.30 | 128.7 | 123.6 | 86.9 | 56.6 | +63 ps worst, 0 below | routed in 49 min; crossings (2,707 paths) and I/O checks pass; ecppack wrote the bitstream |
| R1-2 | bc20c55 | 2 | 71.8 estimated | | | | | | stopped after 88 min with 41,665 arcs left, the last 20 min without progress, to free the core for the release run |
| R1-1, R1-4 | bc20c55 | 1, 4 | | | | | | | stopped after 50 min in the static placer's strict legalisation, which it repeated without end |

The placement estimate of P3 put the code copy's input path (ring word through the
demultiplexer into the copy beside the window cutter) worst at 12.8 ns, and the winner
copies' wire, now in the ranking cycle, at 11.7 ns into the group windows. Both changes
were taken back in a1d0d3b before its release run was started. The routed run R1-3 of
the same netlist, which finished afterwards, did not bear the estimate out:

```
$gbuf$clk_a/CLKO: same-clock worst 10492 ps
     1  10492 ps  u_seeds.u_towers.code_q -> u_seeds.u_windows.pair_high
     8   9966 ps  g_ring[15].u_ring.word -> u_seeds.u_towers.u_cut_copy
     2   9736 ps  u_seeds.u_seeds.later_ge -> u_seeds.u_windows.window[1]
     1   9908 ps  u_seeds.u_seeds.tower_sum -> u_seeds.u_seeds.later_ge
```

The slice buffer and the ranking paths of M2 are gone from the top of the list. What is
left is the seed stage's entry, compare and window-shift cycles, each within 0.5 ns of
the period and each limited by wire between the seed finder and the window cutter. The
estimates of this placer ran 8 to 17 MHz below the routed figure on every run of this
round and of M2, so they were a poor guide for choosing between the two structures.
