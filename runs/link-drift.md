# Side drift test on the present tracking

`make -C sim/unit/link drift` runs `tb_link_drift`: one side's `link_side` with its 18
receivers, the shared sweep and the ring write ports, fed by 18 streams of counted frames
with 12 ps rms jitter. Once every link is aligned and its frame shift is known, even links
drift later and odd links earlier by the whole delay line (3.2 ns) and come back, at the
rate that `doc/timing.rst` gives as the fastest the corrections can follow (27.8 ps/us).
Every ring write is sorted into correct, flagged (valid bit low or a parity error) and
unflagged (good parity, not the frame sent). The pass figure is zero unflagged frames.

## Result

The test fails on the present design. The first frames go wrong about 15 us into the drift
(some 400 ps), with the live taps not yet moved, and soon after a link loses alignment.
While that link retrains, the side's single controller serves no other receiver, so the
other 17 are not tracked for the length of a delay sweep and lose alignment in turn.

```
9800 crossings x 18 links: 69702 frames correct, 106056 invalid, 400 with parity errors, 0 wraps, 38 losses of alignment
UNFLAGGED 150 frames reached the ring changed without a flag (0 from a neighbouring crossing, 0 slips)
FAIL tb_link_drift: 35 errors
```

| Run | Rate | Extent | Unflagged | Losses | Wraps | Frames correct |
|---|---|---|---|---|---|---|
| `make drift` | 27.8 ps/us | 3.2 ns | 150 | 38 | 0 | 40% |
| `DRIFT_RATE=6.9 DRIFT_ARGS=+extent=1600` | 6.9 ps/us | 1.6 ns | 350 | 34 | 0 | 76% |
| `DRIFT_RATE=0.01 DRIFT_ARGS=+extent=1` | none in effect | 1 ps | 0 | 0 | 0 | 100% |

The run without drift is the control: all 147,600 frames of its 8,200 crossings arrive
correct, so the bench and its frame-shift search add no errors of their own (only its wrap
check fails there, as it must).

The 150 unflagged frames over 18 x 6.4 ns of drift are 2.6 per 2 ns, against the 0 to 2 per
2 ns that the single receiver test showed at 6 ps/us. At 6.9 ps/us, the rate that the
document gives as free of samples past the edge, the side still fails, because the first
loss of alignment (link 0, 57 us into the drift) stops the tracking of the rest for about
40 us. The other checks (every line wraps, every link delivers more than half of its frames)
fail as well, for the same reason.

The test is the listed miss `unit-link-drift` in `flow/run_tests.py`, which runs it in
`make unit` and in CI and reports it without failing them. When the tracking is fixed it
moves to the passing set: remove it from `KNOWN_MISSES` and from `unit_steps`, and add
`drift` to the `run` target of `sim/unit/link/Makefile`. A rate far below the present one
needs the time scaling in that Makefile (`DRIFT_SCALE`, and `DRIFT_TICK` for a sweep that
counts its drift allowance in crossings) to stay within a few minutes; the run above takes
2 min 40 s.

Not checked: a run that passes. No setting of the present design drifts over the whole line
without a loss of alignment, so the test has only been seen to fail.

## After the centred tracking

The tracking now passes frames only from the eye centre and follows 0.125 ps/us
(`doc/timing.rst`). At that rate the side test takes hours in Icarus, so it was run
faster, with the sweep's drift tick divided by the same factor (`DRIFT_SCALE`,
`DRIFT_TICK` in `sim/unit/link/Makefile`), on commit d8c1c17 and its parent:

| Speed-up | Frames correct | Invalid | Unflagged changed | Losses of alignment | Checks failed |
|---|---|---|---|---|---|
| 200 (default, 25 ps/us) | 76,933 | 113,185 | 172 | 39 (38 in the CI run) | 35 to 37 |
| 50 (6.25 ps/us) | 720,515 | 24,550 | 0 | 45 | 18 (10 lines did not wrap) |

Scaling shortens the time between a receiver's measurements by the same factor, but
not the measurements themselves, which visit the 18 links in turn, so a faster run
leaves the side less time per link than the real rate does. At 50 times no frame
reached a ring changed without a flag, but links still lost alignment and retrained. A
run at 20 times was started and stopped unfinished to free the machine. The test stays
the listed miss `unit-link-drift`; whether the side passes at the real rate is not known.
