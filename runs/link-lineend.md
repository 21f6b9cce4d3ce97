# Receivers trained against a line end

`tb_link_lineend` (`make -C sim/unit/link tb_link_lineend`) reproduces links 6 and 17 of
`rate-3.md` on one side with two receivers enabled. Link 0 has its bit edges at taps -6.3
and 77, so the sweep's longest clean run is open at tap 0 and the centre goes to tap 40,
HALF_EYE below the run's end. Link 1 has them at taps 50 and 133, its run is open at tap
127 and its centre goes to tap 87. Once both are aligned, each eye is moved by 217 ps at
20 ps/us, so that the first measurement (44 taps out, 36 back) and the one after it on the
other side both meet no edge, with 42 ps to spare at 6 ps rms jitter. This is what the
drift of the top-level testbench did to links 6 and 17.

The bench then counts over 24,000 crossings, with the sweep's drift tick cut to 125
crossings so that measurements fall due within the run. A measurement is a run of tap
changes while the link stays aligned, seen in the status vector, and every ring write is
compared with the frame sent. The bounds come from the rule of `doc/units.rst` (a
measurement is due once h - 8 ticks have passed since the fix) and from the specification's
rule that a measurement meeting no edge sets the half eye to the distance it reached, so h
never falls below HALF_EYE here.

| Check | Bound |
|---|---|
| Measurements per link | at most 1 + 24,000 / 3,375 = 8 |
| Start to start of two measurements | at least (36 - 8 - 1) ticks, 3,375 crossings |
| Frames written invalid while aligned | at most 2 max(reach, 36) + 14 per measurement (one more for a measurement still running) |
| Frames passed correct | at least 24,000 less 8 runs of 2 x 52 + 14 |
| Frames changed without a flag, losses of alignment | none |

The bench drives only the configuration fields of release 1.1, so any field added after
them reads as zero.

## Result on the present design

It fails on commit ac1fedc, whose `rtl/link` is that of release 1.1 (db62522). Both
receivers are measured at every visit: a measurement going out from the centre meets no
edge, leaves the receiver due with the centre 8 taps over, and the next visit measures the
other side back to where it started. A copy of the bench with a print at the end of each
measurement showed link 0's centre going between taps 40 and 48 and link 1's between 87
and 79, every measurement reaching 44 taps, from crossing 5,117 on (the first fell due
28 ticks after training).

```
link 0: 103 measurements (at most 8), smallest gap 112 crossings (least 3375), 102 gaps short
link 0: 15398 frames correct, 8602 invalid while aligned (at most 10506), 0 invalid otherwise, 0 parity errors, 0 changed without a flag, 0 losses
link 1: 101 measurements (at most 8), smallest gap 208 crossings (least 3375), 100 gaps short
link 1: 15516 frames correct, 8484 invalid while aligned (at most 10404), 0 invalid otherwise, 0 parity errors, 0 changed without a flag, 0 losses
FAIL tb_link_lineend: 6 errors
```

Both links lose 36% of their frames. Each measurement stays within its 2h + 14 crossings,
so that check passes, and so do the data checks. The run takes 73 s.

The bench was also run once on a copy of `link_sweep.v` in the build folder (not
committed), which writes the excursion as the half eye and the current tick as the fix
into the visit RAM when a measurement ends without an edge. Both links then pass, with 5
measurements each, 4,480 and 4,496 crossings apart at least (36 ticks), 458 and 459 frames
written invalid and 23,542 and 23,541 frames correct. That copy only shows that the
bounds can be met and is not the design's fix.

| Figure | Release 1.1 (`ac1fedc`) | Copy with the half eye kept |
|---|---|---|
| Measurements, link 0 / link 1 | 103 / 101 | 5 / 5 |
| Smallest start-to-start gap (crossings) | 112 / 208 | 4,480 / 4,496 |
| Frames written invalid while aligned | 8,602 / 8,484 | 458 / 459 |
| Frames correct of 24,000 | 15,398 / 15,516 | 23,542 / 23,541 |

## Bounds from the half eye of an open run

The controller now gives a run open at a line end the half eye of the nearer of its
closed edge and the line end, seen from the centre, instead of `HALF_EYE` (`doc/timing.rst`).
So the least half eye is no longer 36 for every such receiver, and the bench works it
out per link from the centre tap that training gave: `min(36, tap)` for link 0, open at
tap 0, and `min(36, 127 - tap)` for link 1. The gap bound and the number of measurements
allowed follow from it as before. Both centres (40 and 87) are more than 36 taps from
their line ends, so the figures of the table above stand:

```
link 0: half eye at least 36, starts at least 3375 crossings apart
link 0: 5 measurements (at most 8), smallest gap 4480 crossings (least 3375), 0 gaps short
link 1: 5 measurements (at most 8), smallest gap 4496 crossings (least 3375), 0 gaps short
PASS tb_link_lineend
```

The changed bench still fails on the `rtl/link` of ac1fedc (release 1.1), taken into the
build folder with `git archive` and compiled with the same command as the Makefile's,
with the same 103 and 101 measurements, 102 and 100 gaps short and 6 checks failed. It
passes on 41b5839 and later in `make -C sim/unit/link tb_link_lineend` (73 s).

## Result on the crossing window design

The bench was run again on commits 35328aa (window, round robin and the no-edge rule for
receivers trained against a line end) and 6e0121c (their documents), picked onto this
record's commit in a separate checkout. It passes with the same figures as the copy above.
The bench connects only the ports of release 1.1, so there `start_bcn` is left open and
the added configuration bits read as zero, which is WINDOW_LEN 0.

```
link 0: 5 measurements (at most 8), smallest gap 4480 crossings (least 3375), 0 gaps short
link 0: 23542 frames correct, 458 invalid while aligned (at most 616), 0 invalid otherwise, 0 parity errors, 0 changed without a flag, 0 losses
link 1: 5 measurements (at most 8), smallest gap 4496 crossings (least 3375), 0 gaps short
link 1: 23541 frames correct, 459 invalid while aligned (at most 618), 0 invalid otherwise, 0 parity errors, 0 changed without a flag, 0 losses
PASS tb_link_lineend
```

A copy of the bench changed for one run only (not committed) drove the default window
(3445, 119), ARRIVAL_LAG 1 and `start_bcn` from the bench's orbit count. Each link was
then measured once in the 24,000 crossings, with 84 frames written invalid and 23,916
correct. That copy does not check where in the orbit the invalid frames fall, and the
bounds of the bench are those of the schedule without a window.

| Figure (link 0 / link 1) | ac1fedc | 35328aa, no window | 35328aa, default window |
|---|---|---|---|
| Measurements in 24,000 crossings | 103 / 101 | 5 / 5 | 1 / 1 |
| Frames written invalid while aligned | 8,602 / 8,484 | 458 / 459 | 84 / 84 |
| Frames correct | 15,398 / 15,516 | 23,542 / 23,541 | 23,916 / 23,916 |
| Result | fails 6 checks | passes | passes (window not checked) |

`tb_link_guard` passes on the same commits with the figures it has on ac1fedc.

## Not checked

The crossing window of the specification's link block is not exercised: the bench runs
without one. No receiver of the bench has a short open run or a centre nearer than 36
taps to its line end, so those two cases of the half eye are covered only by the side
drift harness (`runs/link-drift.md`). The placement of a line-end receiver's
measurements inside the window is left to the window's own tests. Only the nominal tap
step, one jitter figure and one seed were run, and the drift tick is 64 times shorter than the design's.
