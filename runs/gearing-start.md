# Gearing start and reference switch in the top-level testbench

The cell models now start an IDDRX2F or ODDRX2F in either word phase when its reset is
released while the edge clock runs, and in the documented phase when the edge clock is
stopped at its ECLKSYNCB (`sim/cells/README.md`). The present sequencer stops the edge
clock only around the CLKDIVF reset. The receivers' gearing resets follow the link domain
reset and the serializers' the `tx` reset, and both are released later with the edge clock
running, so every power-up, clock loss and relock draws a new phase for each of the 40 cells.

## Short set on the present design

`make -C sim/tb run` with the default draw (`--gearing-start random`, seed 1), first with the
new models alone, then with the output pair check described below:

| Set | Models alone | With the pair check |
|---|---|---|
| `sequence`, all cases | 1269 passed, 0 failed | 1269 passed, 1 failed |
| `r1 --phases 5 mux_patterns` | 659 passed, 39 failed | 659 passed, 44 failed |
| `r3 --seed 7 tau` | 173 passed, 0 failed | 173 passed, 1 failed |
| `clockloss readout_one` | 330 passed, 0 failed | 330 passed, 1 failed |
| `resets readout_five` | 649 passed, 0 failed | 649 passed, 1 failed |
| `glitch pileup` | 357 passed, 0 failed | 357 passed, 1 failed |
| `relock-fixed jet` | 814 passed, 0 failed | 814 passed, 2 failed |

```
FAIL mux_patterns phase 10000 ps: spy memory holds the crossing count of link 29 (entry reads 000)
FAIL mux_patterns phase 10000 ps: no ring read offset brings every link
FAIL mux_patterns phase 10000 ps: link 0 needs offset 100, within 0 to 3      (35 lines alike)
FAIL ring read offset identical in every run
ring read offset 5 in 4 runs (varies)
```

A receiver whose gearing came up shifted sees its frames two bits later, which moves some
links' frames into another crossing. Between the five power-ups of `r1` the ring read offset
then changes (5 at 0 ps, 4 at the other phases), and at 10 ns one link is outside every
offset. The same `r1` run with `--gearing-start aligned`, which is what the old models did,
passes: 777 passed, 0 failed, ring read offset 4 in 5 runs.

The other sets pass although the draw is made. With `--verbose`, `clockloss` releases 132
gearing cells on a running edge clock (108 IDDRX2F, 24 ODDRX2F), 71 of them shifted, and
`glitch` 84, 46 of them shifted. The receivers absorb most shifts in their bit alignment.
The output serializers do not, and the testbench does not see it: in `clockloss` the first
power-up brings pairs 0 and 3 up shifted and pairs 1 and 2 in the documented phase, so the
four pairs leave 4.2 ns apart, and every check passes, because output frames are framed per
pair and grouped by the crossing in which their start bit leaves.

The testbench now fails a run in which the framed pairs start their frames on different
bits. It fails every set of the short set once per power-up sequence with a shifted pair
(`output pairs 0 and 2 frame on bits 2 and 0 of 12 at 2044352.233333 ns`), and `clockloss`
with `--gearing-start aligned` still passes (330 passed, 0 failed). A shift of all four pairs
together, or a shift that is the same at every relock, is still not seen: the check compares
the pairs with each other, not the start bit's place in the crossing between relocks.

## Reference switch

Every switch of the LUT reference multiplexer gives the PLL a runt pulse, and a switch with a
PLL out of reset fails the run. On the present design every switch is made under PLL reset:

| Scenario | Switches | Out of reset | Result |
|---|---|---|---|
| `clockloss readout_one` | 5 per PLL | 0 | 330 passed, 0 failed |
| `glitch pileup` | 1 per PLL | 0 | 357 passed, 0 failed |

The short set's `relock-fixed` run passes with the check in place as well. To see the
check fail, a copy of the sequencer that leaves `pll_rst` low in the switch state was built
(`FILES` pointing at the changed copy) and run on `glitch pileup`:

```
FAIL TOP.tb_top.dut.u_clocks.link_pll: the reference was switched at 1508412.500000 ns while the PLL was out of reset
FAIL TOP.tb_top.dut.u_clocks.array_pll: the reference was switched at 1508412.500000 ns while the PLL was out of reset
357 passed, 2 failed
```
