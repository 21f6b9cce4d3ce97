# Long run at rate, third run: the edge measurements traced, passes

`rate-2.md` left the failure near case line 206,000 explained only by its timing. We
traced it on the same case. The case in the build folder was copied from an earlier run
and `model/gen_vectors.py --rate --check` confirmed that it is what the generator writes
(211,794 crossings, 520 accepts).

## Cause as traced

The testbench now binds small watchers into `link_rx`, `link_sweep` and `tau_top`
(`sim/tb/link_watch.v`). They report every invalid ring write with the crossings in which
the receiver sees `probe_armed`, the crossings in which the side's controller holds a
receiver in a measurement, and what every ring presents to the array in each slot.

In the pass, 38 measurements were made on 16 links, from receiver crossing 224,400 on,
which is when the first measurements fall due. Every receiver wrote invalid frames in
exactly the crossings F to L + 3 of its own count, where F to L are the crossings in which it saw
`probe_armed` (72 to 83 crossings per window), and in no other crossing. Its controller
held it in a measurement in F - 1 to L - 1, the delay line moved only inside F to L, and
no receiver left tracking. That is the rule of `doc/units.rst` (Link training). Of the
3,160 invalid frames, 1,760 fall in case lines (links 6, 9, 10, 21, 22, 25, 26 and 28,
lines 205,979 to 207,648). The other 1,400 (links 1, 2, 14, 16, 17, 33, 34 and 35) fall
after the case's last line, where the links carry zero words. The rings presented every
case line once, with the word sent on every link apart from those frames, and no tag
error.

With the 1,760 frames dropped, the model changes exactly 148 output crossings and 3
events, which are the ones that differed in `rate-2.md`, and after that nothing else
differs. The events carry error flag 11, because the slice buffer flags every slice with
a link not `ok`.

Links 6 and 17 were measured at every visit for about 1,700 crossings (12 and 9
windows), and links 22 and 33 two or three times. These receivers keep `HALF_EYE` (36) as
their half eye, from a training run open at an end of the line, while the testbench's eye
reaches at least 44 taps from the centre on both sides. On link 6 a measurement going
up from tap 36 reached tap 80 without an error, so the centre went to 44 and the
receiver stayed due. The next one, going down, reached tap 0 without an error and put
the centre back at 36, and so on until an edge was met (link 6 ended at 42 and link 17 at
49). This follows the rule in `doc/timing.rst`, but each window costs the link about 84
frames, so link 6 lost about 60% of its frames over those 1,700 crossings. The windows
and the taps are in `build/tb/rate/windows.txt`.

## Fix

The model's expectation now drops the frames that the receivers wrote invalid.
`Board.process_words` takes an `ok` mask: a word without it decodes like a word with a
parity error (zero, never a tower-A word) but is not counted as one, reads out as zero,
and sets flag 11 in every event with that crossing among its slices. The testbench writes
the dropped frames to `build/tb/rate/drops.txt` and runs `model/drop_frames.py`, which
recomputes the outputs and events and fails if anything changes away from the dropped
frames. The outputs and the readout are then compared with that expectation. Frames
dropped outside the case must carry zero words, as must the crossing before each of
them. A window check failure, a model that cannot run or a missing `--drops` folder fails
the run. The case, the accepts and every other comparison are unchanged, and `make -C
sim/tb rate` stays one target.

```
  rate seed 1: 38 measurements, 3160 frames written invalid, 1760 of them in case lines, 217231 ring slots watched
drop_frames: 1760 frames dropped in 1341 crossings, 148 output crossings and 3 events changed
  rate seed 1: latency 19 crossings from the earliest link, 18 from the latest
  rate seed 1: 568 events, 32 header-only in the burst of 48 accepts, 32 of them without a crossing number
  rate seed 1: readout busy 25.9% of 206033 crossings outside the burst (RO_STAT busy in 29.5% of 3553 reads), specification 26%
211932 passed, 0 failed
run time 343.05 s, 1475984 kB
```

| Figure | Before (testbench of 6df64fb) | After (commit a302f16) |
|---|---|---|
| Checks | 211,781 passed, 152 failed | 211,932 passed, 0 failed |
| Output crossings that differ | 148 | 0 |
| Events that differ | 3 (549, 550, 551) | 0 |
| Frames dropped from the expectation | none | 1,760 |
| Run time | 231 s | 343 s |
| Largest resident size | 253 MB | 1,476 MB |

The run was repeated on commit 7a7d165, which only adds a check that every link has a
watched receiver, and on 8ab8c89 (below), with the same figures, the same dropped frames
and run times of 302 and 312 s.
The 211,930 checks of `rate-1.md` pass, and the two new ones are the window check and the
model's expectation. The resident size after the change is that of
`model/drop_frames.py`, which holds every intermediate of the 211,794 crossings and takes
103 s of the run. The short set passes with the watchers bound (commits a302f16 and 8ab8c89), with
the same counts as before.

## Checks seen failing

The same run with `--drop-also 303:6 --window-extra 1` (one more frame for the model to
drop, a word of accept 0's slices, and every window one crossing longer) gave 211,930
passed and 19 failed. The window check failed on all 16 measured links (one frame not
invalid per window), and event 0 differed (header `aa12f` against `ab12f`).

The scenario was also run on the short `readout_five` case (no measurement falls due
there). With a `--drops` folder that does not exist it failed on the files it could not
write, and with `--drop-also 99999:0` `model/drop_frames.py` refused the frame and the run
failed on the model's expectation, in both cases with `run completes` failed as well. A
build without the watchers (`WATCH=`) failed on all 36 links for want of a watched
receiver. That run also showed that the busy fraction of a case without a burst was
measured up to an accept past the end of the list ("0.0% of 1936485471 crossings"). It
is now measured up to the last event (82.8% of 145 crossings on `readout_five`, which
fails the 26% check as a case not at rate should), and the rate case is not affected.

## Not checked

Only seed 1 and the default drift were run. Drift and jitter that make a measurement meet
an edge sooner, or a wrap, were not exercised, and no window straddled the end of the
pass. Flag 11 is described in `doc/formats.rst` as a ring tag error, while the slice
buffer also sets it for a frame written invalid. The model follows the RTL here, and the
wording of the specification was left as it is.
