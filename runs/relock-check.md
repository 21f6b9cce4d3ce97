# Relock check and gearing start

The `relock` scenario of the top-level testbench gives both PLLs a new phase error at
each of five relocks (link and array PLL -11.5 and +11.5 ns, then +11.5 and -11.5,
-6 and -6, +6 and +6, +0.2 and +3 ns). On commit e714a87 it failed on the first two
relocks: wrong candidates on 36 crossings after the first, and a latency of 20 instead
of 19 crossings after the second. Nothing in the design noticed.

```
FAIL jet seed 1 pass 2: output crossing 149768 (case line 1) is 1f1 202 000 240, expected 000 000 000 240
  jet seed 1 pass 3: latency 20 crossings from the earliest link, 19 from the latest
606 passed, 37 failed
```

The fix is the relock check of `doc/design.rst` (Relock). Two probes find where the
bunch-clock edge falls in the link and the array crossing frames, and after every lock
on the bunch clock the sequencer relocks until both are close to the figure that the
host kept at the end of timing-in. The testbench's PLL model was changed with it: a
lock that follows a lock at a scenario's new error puts the PLL back at its earlier
error. Without that change the board would relock for ever on the first relock, since
the model would keep the moved phase (see the README's open items).

With the check, on the same case and seed (`Vtb_top --scenario relock --verbose
tests/cases/jet`), the figure read 2 for both probes (PHASE_SEEN 0xaa22 after timing-in).
The first three relocks failed the check once each and resumed at the figure on the
repeated lock. The fourth (+6 and +6 ns) came up at position 1 on both probes, one step
from the figure with the two moves 0.8 ns apart, passed, and gave the same output. The
fifth came back at the figure.

| Run | Checks passed | Failed | Phase retries | Latency in the six passes | PLL locks |
|---|---|---|---|---|---|
| e714a87, no check | 606 | 37 | none | 19, 19, 20, 19, 19, 19 | 7 |
| one-step windows only (working tree before f891ae8) | 643 | 0 | 3 | 19 in all | 10 |
| f891ae8, with the third rule and the host's figure | 643 | 0 | 3 | 19 in all | 10 |

The unit test `tb_host` in `sim/unit/ctrl` drives the probe positions directly: two
link steps, three array steps and one step each in opposite directions all fail the
check, are counted and keep traffic off; one step passes; a PHASE_SEEN write takes the
running positions. With the link window widened by one step on one side it fails with
four errors.

The gearing start (stop ECLKSYNCB, release CLKDIVF and every gearbox, restart) was
checked in a copy of commit f891ae8 with cell models applied that start a gearbox
released with its edge clock running at a random word phase, and that give the
reference LUT a runt pulse at every switch (failing the run if a PLL is out of reset
then). Every scenario passed:

| Scenario | Checks passed | Failed |
|---|---|---|
| `sequence` (all cases) | 1,269 | 0 |
| `r1`, five phases | 777 | 0 |
| `r3`, seed 7 | 173 | 0 |
| `clockloss` | 330 | 0 |
| `resets` | 649 | 0 |
| `resets`, every running release forced to the shifted phase | 649 | 0 |
| `glitch` | 357 | 0 |
| `relock-fixed` | 814 | 0 |
| `relock` | 643 | 0 |

The same set on this branch's own cell models gave the same figures. That the set
fails on the old release order with these models was not rerun here, since the build
takes about half an hour on this machine.

Not checked: a CLKOP that comes up a VCO period off CLKOS, because the PLL model starts
its output dividers together, and the remaining margin of the ring read when the check
passes with both PLLs moved (`doc/design_review.rst`, N5b and N5c).
