# Full design, sixth round: the four missing places reworked one at a time

The setup report of `full-5.md` put every failing array-clock endpoint in four places.
We fixed each in its own unit and checked the seed stage alone at 133 MHz before
routing the whole design, this time without the trial's normalizers in the group
windows.

## Counter and readout

The tag-error counter (`link_count`) now sums its six group counts in a cycle of its
own, so the count, the group sum and the saturating add are three register stages.
The count reaches its register a cycle later, which no reader relies on.
`tb_link_count` expects it four edges after the take, and its old three-edge reference
fails on the new RTL with 115,758 errors.

The readout copy (`slice_buffer`) registers the block-RAM outputs in the fabric before
the four-way entry pick, so the 5.05 ns clock-to-output of the DP16KD and the wire to
the pick no longer share a cycle. The next slice is read two entries before the end
of the current one, and the copy waits one fill cycle for its first slice, so the last
slice is still read within 25 cycles of the check. The readout unit test passes 107
checks, and its checker still rejects the corrupted dump.

## Seed stage

Out of context, the old seed stage reached 95.9 MHz after placement on seed 1 (the
2x2-sum cycle, three carry chains and the compare's feed-out LUT). The stage now has
six cycles, none with more than two chains in series:

| Cycle | Work |
|---|---|
| 1 | codes registered |
| 2 | decode and threshold compare, energies and kept flags registered |
| 3 | layer sums and phi pairs |
| 4 | 2x2 sums and every compare |
| 5 | ranking, group windows, group shifts and picks registered in each slice |
| 6 | pick and normalize, windows loaded |

Every compare is a `seed_compare`: a CCU2C chain that works out b > a as a carry and
turns it into the sum output of its last half, so the result reaches the flip-flop of
its own slice without the inverter LUT before the chain and the feed-out cell and LUT
after it. Each group's shift is taken at its winner beside the ranking and registered
in every slice, and the slices take the seeds' group picks as worked out, so the ORs
fold into the ranking logic.

The added cycle is paid in the array's own schedule. The windows load a cycle after
the slot's end, the lanes take `aph` a cycle late, and the calibration feeds its two
MULT18X18D from its fabric registers without their input registers, so it takes four
cycles and the frame still loads at the end of a slot: 6 + 15 + 4 = 25 cycles from the
codes to the frame, as before (table in `doc/design.rst`). The seed threshold is held
at the end of slot k, because its compares now fall in slot k+1 for both parities.

| Check | Result |
|---|---|
| `sim/unit/trig` seed path against the model | 2,353 passed, 0 failed |
| `sim/unit/trig` calibration | 2,938 passed, 0 failed |
| `sim/unit/trig` negative runs | every testbench fails on its bad input |
| top-level testbench, short set | every scenario passes (1,269 checks in `sequence`, 173 in `r3`) |
| latency | 19 crossings in `sequence` and `r1`, 20 in `r3` with a link offset of 2, identical in every pass |
| LUT sites after synthesis | 55,600, 172 more than afb8d34; 33,248 flip-flops, 1,626 more |

Out of context at 133 MHz (nextpnr-ecp5, heap placer with timing weight 40, the full
flow's chain-end script), routed:

| Netlist | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| old seed stage (e714a87) | 95.9 after placement, routing stopped after 30 min of `--tmg-ripup` | 104.8 to 109.4 on three earlier seeds | 2x2 sums and compares |
| six cycles, one shift register per window | 137.2 | 131.3 | group shift through the slice's pick into the window register |
| shift copies in every slice | 121.8 | 135.5 | ranking into a slice's pick registers |
| group picks beside the ranking (1553f5a) | 129.9 | 125.8 | ranking into the picks (seed 1), winner into a group window's reset (seed 2) |

```
ERROR: Max frequency for clock 'clk': 129.89 MHz (FAIL at 133.00 MHz)
Info: [  -181,    163) |+
```

The committed netlist does not reach 133 MHz on either seed. The few endpoints that
miss are in cycle 5, five LUT levels from the compare registers to the picks, and the
figure moves by up to 14 MHz with the seed or a small change, so cycle 5 has no margin
at 133 MHz. Cycles 2 to 4, the old failures, are no longer on the worst path of any run.

## Floorplan

`flow/floorplan.py` now places the seed path's flip-flops on the spine between the
lanes' convolution units (x 50 to 79, y 10 to 52), each window's slices on its lane's
side at the middle multiplier row (x 46 to 62 and 67 to 83, y 20 to 48), and each
side's receiver flip-flops beside its bank (x 1 to 40 and 86 to 124, y 60 to 94). Only
flip-flops are placed, so no carry chain spans two regions, and a prefix that matches
no flip-flop stops the run.

## Full design

The netlist of commit 1553f5a (with the floorplan of 4453b67) takes 55,600 LUT sites,
146 MULT18X18D, 95 DP16KD and 33,248 flip-flops after synthesis, within the budget.
Seed 3 (`make pnr-report SEED=3`) estimated clk_a at 88.34 MHz after placement, where
def8169 on the same seed gave 74.87 MHz and then routed to 95.39 MHz. Its router1 run
was stopped after 23 minutes with 161,687 of its 250,862 arcs still to route and a
third of its iterations ripping up, far slower than the 28 to 35 minutes that whole
runs took in `full-4.md`, so no routed figure of the new netlist exists.

`make place-report SEED=3` on the same netlist and floorplan (`full-6.png`, seed path
purple) gives:

```
== clk_a: target 100.0 MHz, estimate 88.0 MHz, 135 of 51262 endpoints over 10.00 ns
      26   10.93 ns  u_seeds.u_windows.window[*]  ->  u_seeds.u_windows.window[*]
      14   11.36 ns  u_calib.bcn_low_LUT4_Z_1_B_TRELLIS_FF_Q  ->  u_readout.u_slices.words
       5   10.65 ns  u_seeds.u_seeds.later_ge_TRELLIS_FF_Q_18  ->  u_seeds.u_windows.window[*]
      ...  (16 of the 25 groups listed: play_word -> u_seeds.u_towers.code_q, 10.9 to 11.1 ns)
== clk_ll: target 120.0 MHz, estimate 110.0 MHz, 2 of 9542 endpoints over 8.33 ns
== clk_lr: target 120.0 MHz, estimate 116.5 MHz, 4 of 9852 endpoints over 8.33 ns
```

The layer-sum and compare cycles and the counter are gone from the list. Three new
places lead it, and the first is the floorplan's own doing: a window slice's flip-flops
are held in their box while its pick and normalize LUTs are free, and the placer put
those LUTs at x 78, across the spine from the slice's registers at x 62 (path from
`group_shift` through four LUTs at (63,32), (79,43), (78,52), (62,45)). The second is
the readout's write address (`xnum` less the arrival lag, a carry chain at (72,76)) into
a slice-buffer block RAM at (19,82). The third is the entry of the codes, from the
playback multiplexer through the demultiplexer into `code_q`.

| Run | Netlist | clk_a | clk_ll | clk_lr | Note |
|---|---|---|---|---|---|
| N3 (`full-5.md`) | def8169 | 95.39 routed (74.87 placed) | 126.52 | 128.58 | committed seed |
| seed 3 | 1553f5a, floorplan 4453b67 | 88.34 placed | 110.61 placed | 117.38 placed | router stopped |
| seed 3, placement only | same | 88.0 estimated | 110.0 | 116.5 | `full-6.png` |

A run of the same netlist with the floorplan of 1553f5a (no seed or receiver boxes)
spent over 20 minutes in the static placer's final legalisation and was stopped.

## Not done

No routed figure exists for the new netlist, on any seed, so the array clock's state
at 100 MHz is unknown. The floorplan's slice boxes place flip-flops without their
logic, which the placement report shows to be harmful. The next step is to place each
window slice whole (its LUTs with its registers, as the slices hold no long carry
chain) or to drop the slice boxes, and to route seeds 3 and 2. Placing each slice whole in the
same two boxes (1,624 cells each) was tried on seed 3 and failed: "Unable to find legal
placement for all cells", so those boxes would have to grow first. The readout's write
address should be registered before it fans out to the slice buffer's block RAMs. The
seed stage misses 133 MHz out of context on both seeds of the committed netlist.

## Outcome

The RTL of this round was not taken into the design at this point. It passed every test
of its own, and again after the interface and recovery work was merged onto it (the
top-level short set with `lag`, `presets` and `relock`, and the unit sets), with the
window slices' boxes dropped from the floorplan. Routed on seeds 3, 2 and 1 beside the
design without it, it was still routing, with more arcs left and more overuse than the
design without it, when the round had to close (`full-7.md`), so the array clock's
routed figure for this RTL remains unknown.
