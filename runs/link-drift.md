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

## Why frames pass unflagged at 200 times

We ran `make -C sim/unit/link drift` again on ac1fedc (200 times, `DRIFT_TICK` 40) with a
copy of the bench that logs, for every frame passed changed, the receiver's mode and
quarantine count, its tap, the distance of its sample from the nearest bit edge, the age
of its last fix in the controller's visit RAM and the controller's state. The copy is not
kept. It gives the recorded figures again: 172 frames unflagged, 382 with parity errors
and 38 losses of alignment, all 38 of them true losses (tracking to `M_LOST`), none a
wrap.

All 172 frames come from receivers in plain tracking (`M_TRACK`), not held in a
measurement by the controller and with the quarantine count at 0. Each sample lay 0 to
25 ps from a bit edge, so every bit whose neighbour differs was taken from either side at
random. 144 frames carry two wrong data bits, 26 carry four and 2 carry six, with start
and stop bits right, so parity and the framing check pass them. The first ones:

```
UNFL x=4805 link 12 frame 4801 got 1ba sent 1da bits 2 mode 5 tap 43 dist 9.4 ps age 34 half 36 quar 0 current 10 probe 1 sel 0
UNFL x=4810 link 12 frame 4806 got 183 sent 0c3 bits 2 mode 5 tap 43 dist 6.2 ps age 34 half 36 quar 0 current 10 probe 1 sel 0
UNFL x=4811 link 12 frame 4807 got 219 sent 158 bits 4 mode 5 tap 43 dist 5.6 ps age 34 half 36 quar 0 current 10 probe 1 sel 0
MODE x=4835 link 12 5->1 tap 43 dist 9.4 age 35 half 36 current 10
```

The sample got there because the measurements came late. The controller measures one
receiver at a time, and a measurement takes 51 to 91 crossings (one tap per crossing out
to `h + 8` or to the edge, and back), so the measurements of one round start 64 to 96
crossings apart and a round of 18 takes about 1,570 crossings. Scaling divides `DRIFT_TICK` by 200
but leaves this alone, so a round lasts 39 ticks, that is 39 taps of drift, while a
receiver falls due after `h - 8` (28 to 33) ticks and its edge reaches the centre after
`h` (36 to 41). All 18 were trained together and fall due together (design review D2),
so the later ones in each round meet the edge first. Link 12 above was fixed at crossing
3,468, fell due at 4,588 and was still waiting at 4,805, while the controller measured
link 10. Its first changed frame came at an age of 34 ticks against its half eye of 36,
and four framing errors in a row lost it 30 crossings later.

Each loss then stops the tracking of the whole side. The lost receiver's sweep takes the
controller for 1,536 crossings (38 ticks at this speed), and no other receiver is
measured meanwhile, so one loss leads to the next, 38 in all. A receiver retrained in
this state also starts off centre, because its eye moved about 38 taps during its own
sweep: 21 of the 172 frames came from receivers that were not yet due.

At the real rate none of this applies. A round of 18 measurements is 0.2 ticks and a
sweep 0.2 taps of drift, so the 200-times failure is one of the scaling, not of the
tracking. The run below checks the real rate directly.

What the design cannot ensure is the other half of the failure. A receiver whose sample
reaches an eye edge passes every frame with an even number of wrong data bits until four
framing errors in a row lose it, because the parity bit is its only check between the
centre and a loss. A drift that outruns the measurements therefore always ends with some
frames passed changed, and the tracking has no way to turn that into flagged frames. It
could be narrowed by treating the first parity or framing error in tracking as a sign of
the edge (frames written invalid from then on and a measurement called at once), but
frames with two errors that come before the first single error would still pass.

## The drift at the real rate in Verilator

`make -C sim/drift run` builds both `link_side` instances with their 36 receivers and
two controllers (`sim/drift/drift_top.v`) and drives them from C++ (`drift_main.cpp`) on
the edge clock, sampling each pin at every edge through the DELAYF tap that the cell
reports. Every bit transition moves early by 600 ps after a single bit and late by 600 ps
after a longer run, plus 12 ps rms jitter, which leaves the budgeted 883 ps (35-tap) eye
at the flop. The links are trained, their boundaries set six bits from the arrival bit,
retrained, and the frame shift of each is taken. Then a third retrain starts the drift:
even links later and odd links earlier, 3.2 ns and back at 0.125 ps/us (51.2 ms, 2.05
million crossings). The frame shift found before is kept for the whole run, so a frame of
the wrong crossing counts as changed as well. The crossing window is not in the present
RTL, so this is window length 0. A seed moves every link by 611 ps and draws the jitter.

The run fails on any frame passed changed without a flag, any loss of alignment, a link
that is not measured or not aligned again after the retrain, or a time-out, and only its
report's pass line passes it. It takes about 2 minutes per seed on one core. The table is from ac1fedc's RTL with the
harness of dbaadc1. The last two rows take the Icarus test's eye instead (`--eye 2083`,
no closure, 12 ps rms jitter), in which the sweeps found half eyes of 36 to 41 taps.

| Seed | Measurements | Wraps | Losses | Unflagged | Smallest margin (ps) | Result |
|---|---|---|---|---|---|---|
| 1 | 1,961 | 106 | 0 | 0 | 85.8 | pass |
| 2 | 1,936 | 104 | 2 | 249 | 5.8 | fail |
| 3 | 1,921 | 109 | 1 | 148 | 6.7 | fail |
| 1, jitter only (79-tap eye) | 648 | 97 | 0 | 0 | 127.0 | pass |
| 2, jitter only (79-tap eye) | 642 | 99 | 0 | 0 | 134.4 | pass |

The margin is the least distance, over every crossing in tracking, from the live sample to
the eye edge. On seed 1 it is 86 to 141 ps per link, about 3.4 to 5.6 taps, against
the 8 taps that `doc/timing.rst` expects when a measurement falls due. The centre is put
back from the tap at which errors start, which is not the edge itself, and that takes the
rest.

Every failure comes from one receiver trained against a line end. On seed 2 link 15's
sweep ended its longest run at tap 33 with tap 0 clean, so the run counts as open at the
line end and the receiver keeps `HALF_EYE` (36) as its half eye. Its true half eye is 17,
since its eye ran from about tap -1 to 35, and the sweep took this run over the whole
copy of the eye one bit time up. With `h` = 36 its first measurement is due after 28 ticks (5.6 ms), but
the edge reaches the centre after about 17. Link 30 ended its run at tap 127 the same
way, and link 10 on seed 3.

```
   203.767 us  crossing 8152  link 15: sweep passed: run ends at tap 33, centre at 17, half eye 36
   247.650 us  crossing 9908  link 15: wrap
   250.225 us  crossing 10011  link 15: tracking at tap 100, margin 433.5 ps
  3631.892 us  crossing 145277  link 15: lost alignment
```

Between its wrap and its loss link 15 is never measured. Its first changed frame passed
at crossing 141,085, and 88 more followed before the loss 4,200 crossings later. At the budgeted eye a run that is
open at a line end therefore needs a half eye from its own length (here 17), or a first
measurement at once, and the release-1.1 choice of `HALF_EYE` only suits eyes of 72 taps
or more. The receiver RTL is not changed here. A copy of `link_sweep.v` in the build
folder that keeps half the run's length as the half eye of every run, open or closed, was
run on the two failing seeds (`make -C sim/drift run SWEEP=<copy> TAG=halfeye`):

| Seed | Measurements | Wraps | Losses | Unflagged | Smallest margin (ps) | Result |
|---|---|---|---|---|---|---|
| 2, half eye from the run | 1,945 | 108 | 0 | 0 | 84.4 | pass |
| 3, half eye from the run | 1,930 | 109 | 0 | 0 | 92.0 | pass |

That copy measures a receiver with a wide eye against a line end far more often than
needed. A measurement that meets no edge and keeps the distance it reached as the half
eye would lift such a half eye again after the first visit.

## With the crossing window

The window RTL (commits 35328aa and 6e0121c, with the two link tests before them) was
run with this harness on a copy of 4a64119 that has them applied, at its defaults (window 3445, 119
crossings, arrival lag 1) and with window length 0.

| Seed | Window | Measurements | Wraps | Losses | Unflagged | Smallest margin (ps) | Result |
|---|---|---|---|---|---|---|---|
| 1 | 3445, 119 | 1,006 | 100 | 105 | 15,706 | -434.8 | fail |
| 2 | 3445, 119 | 1,001 | 99 | 99 | 16,989 | -439.8 | fail |
| 3 | 3445, 119 | 1,014 | 96 | 91 | 14,179 | -392.4 | fail |
| 1 | length 0 | 1,961 | 106 | 0 | 0 | 85.8 | pass |
| 2 | length 0 | 1,936 | 104 | 2 | 249 | 5.8 | fail |
| 3 | length 0 | 1,921 | 109 | 1 | 148 | 6.7 | fail |

With length 0 every figure is the same as on ac1fedc, so the new rule for a measurement
that meets no edge does not reach the line-end receivers above: their first measurement
still comes 28 ticks after training.

With the window each side measures one receiver per orbit, so a receiver is measured every
18 orbits (64,152 crossings, 8 ticks), as planned. The losses come from receivers that
went a whole extra round without a fix. Of the 105 losses on seed 1, 67 follow a wrap: the
wrap takes the receiver's turn in the round robin, is no fix, and lands with the drift of
the round before still in it. Link 17 shows it:

```
  3205.425 us  crossing 128219  link 17: measured from tap 104 out to 92, back at 111, margin 386.2 ps
  4808.450 us  crossing 192340  link 17: wrap
  4811.025 us  crossing 192443  link 17: tracking at tap 28, margin 193.9 ps
  6297.242 us  crossing 251891  link 17: lost alignment
```

Its next turn would have come at crossing 256,500, 16 ticks after its last fix, against a
half eye of 17 taps. The other 38 follow a measurement. In 30 of them the loss came more
than a round after that measurement, so a turn had passed without one. In the case we
traced the turn was lost to the controller: while it retrains a lost receiver (a sweep of
1,536 crossings, then the seek and bit slip), the window of the receiver whose turn it is
passes unused. On the right side link 23 was lost at crossing 206,431 and retrained
through the window of link 21's turn. Link 21, last measured at 142,472, was lost at
268,843, just ahead of its next turn at 270,785. In the last 8 the measurement itself came
with the sample already past the edge (margins of -358 to -435 ps, and 6.9 ps once), and
the link was lost 6 to 349 crossings later. So each loss sets up the next, and the side
ends with about 100 of them.

The planned 8 taps between fixes therefore hold only while no turn is lost. A round robin
that gives a turn lost to a wrap or a busy controller to the same receiver in the next
window would bound the gap at 19 orbits instead of 36. The rest of the 8-tap margin is
also thinner than planned, since a measurement puts the centre 2 to 4 taps off (the
smallest margins of 86 to 141 ps per link above).

## Turns kept until a measurement, and the half eye of open runs

Two changes to `link_sweep.v` (41b5839) take out all three causes above.

The round robin moves on only after the controller has started a measurement of the
turn's receiver, or found it out of tracking (its retrain is a fix). A window taken by a
wrap, by a start that no longer fits, by a retrain of another receiver or by a stopped
timebase now goes to the same receiver again, so the interval between two measurements
of a receiver is 18 orbits plus the windows its round lost, instead of a whole extra
round. Only a receiver whose measurement could not fit even from the window's first
crossing is passed over, so that a short window cannot hold the turn for good.

A training run open at a line end now gets the half eye of the nearer of its closed edge
and the line end, seen from the centre, which is half the run for a run of up to
`HALF_EYE` taps. A first version kept the rule that a measurement meeting no edge raises
such a half eye to its reach. It passed seeds 1 and 3 with the window, but seed 2 failed
on link 15 again, both with and without the window. Its half eye of 16 brought the first
measurement after 8 ticks, but that measurement went out in the direction of the drift,
where the edge had moved 8 taps out, beyond its reach, so the half eye went up to 24 and
then to 32 while the true one is 17:

```
   203.767 us  crossing 8152  link 15: sweep passed: run ends at tap 33, centre at 17, half eye 16
  1806.975 us  crossing 72281  link 15: measured from tap 100 out to 124, back at 108, margin 438.9 ps
  5005.775 us  crossing 200233  link 15: measured from tap 25 out to 57, back at 33, margin 247.4 ps
  6926.717 us  crossing 277070  link 15: lost alignment
```

At the budgeted eye a measurement without an edge means that the eye moved, so only a
run longer than `HALF_EYE`, whose eye must be wider than the run, keeps the raise. A
shorter open run is measured like a closed one, and stays due after a measurement that
meets no edge. With that, every run passes:

| Seed | Window | Measurements | Wraps | Losses | Unflagged | Smallest margin (ps) | Result |
|---|---|---|---|---|---|---|---|
| 1 | 3445, 119 | 1,051 | 99 | 0 | 0 | 42.8 | pass |
| 2 | 3445, 119 | 1,046 | 104 | 0 | 0 | 74.4 | pass |
| 3 | 3445, 119 | 1,046 | 104 | 0 | 0 | 65.3 | pass |
| 1 | length 0 | 1,961 | 106 | 0 | 0 | 85.8 | pass |
| 2 | length 0 | 1,964 | 112 | 0 | 0 | 82.9 | pass |
| 3 | length 0 | 1,943 | 109 | 0 | 0 | 73.9 | pass |

Before and after, in frames passed changed without a flag and losses of alignment:

| Seed | Window, before | Window, first version | Window, 41b5839 | Length 0, before | Length 0, first version | Length 0, 41b5839 |
|---|---|---|---|---|---|---|
| 1 | 15,706, 105 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| 2 | 16,989, 99 | 145, 1 | 0, 0 | 249, 2 | 288, 2 | 0, 0 |
| 3 | 14,179, 91 | 0, 0 | 0, 0 | 148, 1 | 167, 1 | 0, 0 |

Link 15 of seed 2 now gets its half eye of 16, is measured 8 ticks after training,
and from then on meets an edge on one side or the other at every measurement. With no
loss left, the 8 losses that came with the sample already past the edge did not recur,
and the smallest margin of every run is positive, so they were not traced further. Each
run takes 108 to 129 s on one core.

With the window, the intervals between two fixes of one receiver (measurements and
sweeps, from the verbose logs of the three seeds) were 18 orbits at the least and 23 at
the most, for example on seed 1 (after the first round):

| Orbits | 18 | 19 | 20 | 21 | 22 | 23 |
|---|---|---|---|---|---|---|
| Intervals | 280 | 253 | 184 | 150 | 127 | 27 |

Nearly all of the lost windows are wraps (about 50 per side in 576 orbits). Receivers
whose taps are close together wrap in the same round, so a round takes up to 5 extra
orbits, 2.2 taps of drift. Seed 1's smallest margin of 42.8 ps (1.7 taps) is the
least of all six runs. We did not check in which round it came. `doc/timing.rst` has
the arithmetic: with a centring error of up to 6
taps a receiver keeps a positive margin while at most 7 windows of its round are lost.

## Speed-ups

The same harness runs the drift `S` times faster with `DRIFT_TICK` divided by `S`
(`make -C sim/drift speedups`, seed 1, the whole line and back).

| Speed-up | Drift (ps/us) | Measurements | Unflagged | Losses | Smallest margin (ps) | Result |
|---|---|---|---|---|---|---|
| 1 | 0.125 | 1,961 | 0 | 0 | 85.8 | pass |
| 2 | 0.25 | 1,972 | 0 | 0 | 93.4 | pass |
| 4 | 0.5 | 1,965 | 0 | 0 | 100.4 | pass |
| 8 | 1 | 1,958 | 0 | 0 | 87.5 | pass |
| 16 | 2 | 1,934 | 0 | 0 | 92.3 | pass |
| 32 | 4 | 952 | 3,367 | 161 | -19.8 | fail |
| 64 | 8 | 19 | 2,821 | 273 | -26.1 | fail |
| 200 | 25 | 0 | 192 | 92 | -44.8 | fail |

Sixteen times is the highest factor that passes. At 32 times a round of measurements
(about 1,600 crossings) is 6.4 ticks, which with the centring error uses up the 8 taps left
at the due time. The Icarus test's factor of 200 is far past this, so it cannot pass on
any tracking that measures one receiver at a time, and it stays the listed miss
`unit-link-drift`. Seeds 2 and 3 were not run faster, since they fail at the real rate.

## Release step

`make -C sim/drift release` runs seeds 1 to 3 at the real rate, each to the end, and fails
if any of them fails. `make release` runs it as `link-drift`, and with it
`link-drift-mutant`: `make -C sim/drift mutant` builds a copy of `link_rx.v` whose ring
write ignores the quarantine, so the frames of a measurement reach the ring valid, and a
run to 300 ps on it must fail with frames passed changed. It does, with 32 such frames in
100,000 crossings (8 s). `flow/run_tests.py release --only link-drift link-drift-mutant`
on 4a64119 took 308 s: `link-drift` failed on seeds 2 and 3 as above and
`link-drift-mutant` passed.

On 7a92ef4 `make -C sim/drift release` passes seeds 1 to 3 (109, 125 and 204 s, the
last while other jobs shared the machine), and so does `make -C sim/drift release
TAG=len0 ARGS="--window-length 0"` (121, 159 and 173 s), with the figures of the table
above. `make -C sim/drift mutant` still fails the mutant as it must, now with 37 frames
passed changed. The window bench `tb_link_window` now also checks that the window after a wrap
goes to the wrapped link. On the controller of 67618ff it fails two checks, since the
turn moved on from link 17 after its wrap:

```
window mode: 36 of 36 orbits with one measured link, 34 of 35 turns in order, 1 wraps, 0 turns given again after a wrap
FAIL links measured in a fixed round robin
FAIL the turn after a wrap to the same link
```

## Not checked

Only the nominal tap of 25 ps was simulated, and the eye is a model: a fixed closure by run
length and Gaussian jitter, not a measured channel. A round with more than 7 lost windows
(most of a side's receivers wrapping or retraining together) was not made to happen, and
the bound in `doc/timing.rst` says it is not covered. Both sides share one edge clock and
one timebase. The speed-ups were run without the window only. With the window a faster
drift cannot pass by construction, because the rounds are counted in orbits and the
orbit is not scaled.
