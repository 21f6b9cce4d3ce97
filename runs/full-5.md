# Full design, fifth round: where the array clock misses

A rerun of the committed seeds 3 and 2 on the RTL of commit afb8d34 (the RTL of
def8169), with the `make pnr` settings, reproduced runs N3 and N2 exactly: clk_a 95.39
and 97.81 MHz, clk_ll 126.52 and 133.44, clk_lr 128.58 and 128.60, clk_o 61.05 and
57.09, clk_b 103.20 and 105.65 MHz.

nextpnr prints one path a clock, so `flow/setup_report.py` walks the routed SDF for
every array-clock endpoint (largest arc figures, the register's setup, no clock skew,
as the SDF gives the global clock nets no delay). Its worst figure on seed 3, 10,483 ps,
is nextpnr's own critical path (10.48 ns).

```
python3 flow/setup_report.py build/pnr/seed3/tau_top.sdf --clock clk_a --period 10000
$gbuf$clk_a: 46928 same-clock endpoints, worst 10483 ps, 30 over 10000 ps
      8  worst  10099 ps  u_seeds.u_towers -> u_seeds.u_seeds
      6  worst  10320 ps  u_readout.u_slices -> u_readout.u_slices
     16  worst  10483 ps  tag-error counter (u_tag_count), group sum into the total
      1  worst  10320 ps  u_seeds.u_seeds -> u_seeds.u_seeds
      1  worst  10051 ps  u_seeds.u_seeds -> u_seeds.u_windows
seed 2: 46962 endpoints, worst 10224 ps, 7 over 10000 ps
      4  worst  10072 ps  u_seeds.u_towers -> u_seeds.u_seeds
      3  worst  10224 ps  u_seeds.u_seeds -> u_seeds.u_seeds
```

(the counter's 16 rows are summed here; the tool lists each of its flops apart because
yosys names them from a net of the other counter)

Only 30 and 7 of about 47,000 endpoints miss, by at most 0.48 ns, in four places:

| Place | Path | Cause |
|---|---|---|
| Tag-error counter (`link_count`) | group counts, their sum, the 17-bit saturating add, in one cycle | 3.4 ns of logic and 7.1 ns of wire in a crowded corner |
| Readout copy (`slice_buffer`) | block-RAM read into the four-way entry pick | 5.05 ns clock-to-output of DP16KD, then 4.2 ns of wire: entry bit j picks bits j, 100 + j, 200 + j and 300 + j, which lie in four block RAMs |
| Seed stage, cycle 2 (`tower_builder`, layer sums) | code register, 6+2 decode, 12-bit threshold compare, layer sum | two carry chains and two LUT levels in series; the code register sits 2.8 ns from its loads, between the demultiplexer and the seed finder |
| Seed stage, cycle 3 (`seed_finder`) | pair sum, 2x2 sum, compare | three carry chains in series, each yosys compare ending on a feed-out cell and a LUT (0.6 ns and a routed hop of 1.3 ns) |

The window-slice path named in `full-4.md` as the worst on runs M1 to M4 reaches 10,051
ps on seed 3 here and is no longer the worst. The median arrival at the layer-sum
registers is 9.1 to 9.3 ns and at the neighbour compares 9.2 ns, so those two cycles
have no margin on any seed.

## Trial: the four places fixed at once (not landed)

A trial netlist on top of afb8d34 fixed all four places together: the counter's group
sum registered before the add, the readout slice stored with each entry column's four
bits side by side, every seed compare on a hand-built chain whose result leaves on a
sum output, the threshold compare on the code's six bits against the threshold picked
by its exponent, and the group windows normalized in cycle 4 so that cycle 5 is only
the pick. It passed `make test` (15 steps, the seed path bit-exact on 2,353 checks, the
top-level testbench's short set) and took 58,194 LUT sites after synthesis, 2,766 more
than afb8d34, mostly the normalizers that moved from the eight slices into the four
group windows.

| Seed | clk_a (100) | clk_ll (120) | clk_lr (120) | clk_o (40) | clk_b (40) | clk_a endpoints over 10 ns |
|---|---|---|---|---|---|---|
| 3 | 92.99 | 127.49 | 114.82 | 60.10 | 107.82 | 3, all seed finder into the window cutter, worst 10,754 ps |
| 2 | 94.71 | 124.81 | 116.96 | 62.73 | 103.17 | 12: 7 seed finder into the window cutter (10,559 ps), 4 host settings into the readout copy, 1 tower builder into the window cutter |

The counter, the readout pick and the layer-sum and compare cycles left the list, but
the ranking into the window cutter got longer, and one link clock now misses on both
seeds. The trial is worse on the figures that decide, so its RTL was not taken into the
design. What it shows: the targeted cycles can be fixed locally, and the cost of the
normalizers (about 2,000 LUT sites) is what a next attempt must avoid, for example by
keeping the normalizing in the slices and only moving the pick registers next to the
ranking.
