# Register outcomes on the present RTL

`make -C sim/unit/ctrl outcomes` runs `tb_host` with `+outcomes`. The design's parameter
loader then stands beside the host on the array settings, in place of the loader model,
and after power-up the run works through the outcomes that `doc/interface.rst` gives for
PHASE, LOSS_TIME, PHASE_SEEN, BANK and LOAD. The run ends with a SYSRESET* on an
unmapped address and one on a mapped address, each after loads have left a non-zero load
done number in the array domain.

## Result

On commit 069fbdb the run fails 13 checks in 15 s, and every one of the five faults
shows:

```
FAIL 134833 ns read 00023 gave 0001, expected 0000
FAIL 156134 ns PHASE: divider phases 11 kept after writes of 1 to 3
FAIL 158884 ns read 00020 gave 0004, expected 0005
FAIL 180909 ns LOSS_TIME written 3: running bunch clock counted as lost (LOSSES 0 to 1)
FAIL 240009 ns read 00018 gave ac24, expected a324
FAIL 294909 ns read 00018 gave aa22, expected a322
FAIL 298615 ns bank in use changed to 1 during a load
SYSRESET* with load done number 3: 1 loads started, 159 bank writes
SYSRESET* with load done number 1 and a preset: 2 loads started, 318 bank writes
FAIL tb_host outcomes: 13 errors
```

| Outcome | Check | 069fbdb |
|---|---|---|
| PHASE write of 1, 2 or 3 | reads 0, and a relock keeps divider phase 0 | reads 1, 2, 3, phases 1 and 1 |
| LOSS_TIME written 0 to 4 | reads 5, no loss in 20 us each | reads 4, then 3 and a loss |
| PHASE_SEEN during a resume | ignored (figure 3, bit 11 clear) | taken, 0xAC24 |
| PHASE_SEEN in holdover | ignored | taken, 0xAA22 |
| PHASE_SEEN in state 15, bunch clock | taken (0xAC22, then 0xAB22) | passes |
| BANK swap during a load | bank in use unchanged until the load ends, then within a crossing | changes during the load |
| Array reset alone | load done number kept (ARRAY_STAT 0x10F), no load | passes |
| SYSRESET*, unmapped address | no load before LOAD, LOAD and done number read 0 | one load, 159 bank writes |
| SYSRESET*, mapped address | the preset copy alone | two loads |

The resume writes of PHASE_SEEN reached states 1 to 4, 9, 10 and 12. The sequencer never
reaches state 15 with the oscillator as reference, so that case is not run, and the writes
in holdover (state 6) stand for it. With LOSS_TIME stored as 4 the clock monitor misses
the clock only when two synchronized edges come five cycles apart, which in this bench
happens about every 480 us, so it is the write of 3 that shows the loss.

## Checks seen to fail

The checks that pass on 069fbdb were run against copies of the RTL with one fault each,
and each copy failed them: the load done number cleared by an array reset (the array
reset check fails, while both SYSRESET* checks pass), PHASE_SEEN never taken (reads
0xA322 where 0xAC22 is expected), and a swap taken 16 cycles late (the late-swap check).
A copy with a fix for each of the five faults passed the outcomes run and the usual
`tb_host` run. The fix for the load number there cleared the done number from the
oscillator domain's reset through a reference that only a testbench can make, so the
real fix will need its own connection in `tb_host`, which wires the loader by hand as
`tau_top` does.

`make -C sim/unit/ctrl run` still passes on 069fbdb (24 s).

## On the fix

With the fixes of rows N10 to N14 merged and `tb_host` given the loader's board reset
(`rst_board`, made from `rst_osc` by `reset_sync` on `clk_a` as in `tau_top`), the
outcomes run passes (`PASS tb_host outcomes`, 11 s): SYSRESET* with a preset starts one
load (the preset copy, 159 bank writes) and without one none. `unit-ctrl-outcomes` is
now an ordinary step of `flow/run_tests.py`.
