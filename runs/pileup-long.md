# Long runs and the run at rate with the pile-up subtraction on

The long set and the case at rate now run the pile-up subtraction. `model/gen_vectors.py
--long` keeps the four release 1.1 cases (`long_preset0` to `long_preset3`, release 1.1
parameter sets, subtraction off), which are byte-identical to what the generator of 79cad36
writes, and adds `long_pileup0` to `long_pileup3`. Each of those runs on its preset from the
geographic address, so the preset brings its own pedestal table, with the subtraction on at
the default word level 1 and edges 7, 8, 9, 11, 12, 14 and 17. Every crossing draws its
pile-up mean uniformly from 2 to 12 deposits. The generator refuses a case that leaves a bin
without crossings or a layer without a subtracted tower.

| Case | Crossings per bin 0 to 7 | Crossings with a subtracted tower, layer 0 / layer 1 |
|---|---|---|
| `long_pileup0` | 1263 384 348 708 331 603 717 647 | 2754 / 2878 |
| `long_pileup1` | 1385 375 332 739 356 633 616 565 | 2163 / 2160 |
| `long_pileup2` | 1447 402 391 715 317 553 620 556 | 2027 / 2035 |
| `long_pileup3` | 1170 336 337 750 347 640 713 708 | 3096 / 3086 |

The rate case keeps its traffic, accepts, length and burst (the same draws, so `links.txt`
and `accepts.txt` are those of release 1.1's case) and now runs preset 1 from the address
with the subtraction on at the default level and edges. In the model its 211,793 crossings
fall into the bins as 76206 17800 16989 29965 12376 20176 21387 16894, the subtraction
changes 1,499,626 tower codes and clears 464,442 of them, and 77,769 output crossings and
520 of the 568 events differ from release 1.1's setting. Each event still holds 103 readout
frames (58,504 in all on both settings), so the busy fraction compares directly with the
earlier runs. `model/drop_frames.py` already reads `pileup_enable`, `pileup_level` and
`pileup_edges` from the case and takes preset 1 when the case has no `params.txt`, so it
needed no change.

Both runs below are on the RTL of 79cad36 and the generator of 6aa22a0, with `JOBS=3
RUN_JOBS=3`, and both fail. After the runs, `gen_vectors.py --long --check` and `--rate --check`
confirmed that the cases in the build folder are what the generator writes. The two causes are in the interplay of the testbench with the
crossing window of the edge measurements. No failure points at the subtraction.

## Run at rate

```
  rate lag 3, seed 1: 0 frames written invalid outside the window 3445 to 3563, over 61.0 orbits
FAIL rate lag 3, seed 1: 0 ring words differ from the words sent, 0 tag errors, 2 frames with data dropped outside the case
  rate lag 3, seed 1: 122 measurements, 10290 frames written invalid, 10054 of them in case lines, 217231 ring slots watched
FAIL rate lag 3, seed 1: frames written invalid exactly in the measurement windows
drop_frames: 10054 frames dropped in 5292 crossings, 585 output crossings and 13 events changed
  rate lag 3, seed 1: latency 19 crossings from the earliest link, 18 from the latest
  rate lag 3, seed 1: 568 events, 32 header-only in the burst of 48 accepts, 32 of them without a crossing number
  rate lag 3, seed 1: readout busy 25.9% of 206033 crossings outside the burst (RO_STAT busy in 29.1% of 3552 reads), specification 26%
  rate lag 3, seed 1: RO_STAT busy bit as predicted in 3592 of 3592 reads (154 reads at a change not judged)
211943 passed, 2 failed
run time 225.14 s, 1846072 kB
```

| Figure | `window-rate.md` (release 1.1 setting, RTL 35328aa) | This run (subtraction on) |
|---|---|---|
| Checks | 211,939 passed, 0 failed | 211,943 passed, 2 failed |
| Latency, earliest / latest link | 19 / 18 crossings | 19 / 18 crossings |
| Measurements | 122 | 122 |
| Frames written invalid, in case lines | 10,446, 10,210 | 10,290, 10,054 |
| Invalid frames outside the window | 0 | 0 |
| Output crossings and events changed by the drops | 639, 14 | 585, 13 |
| Readout busy outside the burst | 25.9% of 206,033 crossings | 25.9% of 206,033 crossings |
| RO_STAT busy share | 29.1% of 3,553 reads | 29.1% of 3,552 reads |
| Run time, largest resident size | 218 s, 1,476 MB | 225 s, 1,846 MB |

Every output frame and every event agreed with the model's expectation with the dropped
frames, so the subtraction on preset 1 matches the model over the whole case. The two
failures have one cause. The case starts at crossing number 0, so the testbench puts its
latency marker 30 crossings earlier at 3,534, inside the crossing window 3,445 to 3,563.
A measurement of link 4 was already under way when the recording of the pass began
(`probe_armed` up to receiver crossing 21,957 in `build/tb/rate/windows.txt`), and by our
reading of the receiver counts it wrote invalid the marker crossing and the crossing after
it. Link 4 carries marker towers (layer 0, row 1), and the testbench fails any dropped
frame outside the case that carries data or follows one that does. The second FAIL line is
the summary of the window check, which counts that failure. In `window-rate.md` the same
case passed, with the measurement before the pass on other links. We did not trace why it
fell on link 4 this time. The case on its preset skips the load of 360 parameter words,
which moves the start of the pass against the side's round robin.

## Long set

`make -C sim/tb long` ran all eight cases in one `sequence` run (92 s) and failed in every
pass.

```
  long_preset0 seed 1: latency 19 crossings from the earliest link, 18 from the latest
FAIL long_preset0 seed 1: output crossing 106882 (case line 3447) is 245 21a 000 3c0, expected 0c5 27a 000 3c0
  long_preset0 seed 1: 20 output crossings differ
...
latency 19 crossings in 8 passes
40330 passed, 199 failed
```

| Case | First crossing number | Output crossings that differ | Readout frames that differ |
|---|---|---|---|
| `long_preset0` | 0 | 20 | 0 |
| `long_preset1` | 1000 | 25 | 10 |
| `long_preset2` | 2000 | 5 | 2 |
| `long_preset3` | 3000 | 23 | 11 |
| `long_pileup0` | 500 | 31 | 0 |
| `long_pileup1` | 1500 | 27 | 0 |
| `long_pileup2` | 2500 | 33 | 17 |
| `long_pileup3` | 3500 | 8 | 12 |

Every one of the 61 output crossings that the log lists falls at crossing number 3,445 to
3,530, in the crossing window, or at 3,444, the crossing before it, whose tower B goes out
in the window. A case of 5,000 crossings spans at least one window, and the link sides now
measure one receiver per side in every orbit's window. The `sequence` scenario has no model
of the frames that those measurements write invalid (only `rate` takes `--drops`), so it
expects the frames as sent. Release 1.1's runs of the same four cases (`release-4.md`,
20,289 checks, 0 failed) came before the window, when no measurement fell due within a long
run. The release 1.1 cases fail here in the same way as the new ones, so the failures do not
come from the subtraction.

To confirm this, each long case was also run alone in the `rate` scenario, which drops
those frames from the model's expectation (`Vtb_top --scenario rate --drops DIR CASE`, four
at a time). All frames and events then agree in all eight. Each run fails the busy check,
as it must, because one accept every 131 crossings with five slices is far above 26%
(78.6% and 81.1%). `long_pileup3` also fails the check of data dropped outside the case,
with its marker at crossing number 3,470 inside the window, which is the cause of the
failure at rate.

| Case | Checks | Frames dropped in case lines | Output crossings, events changed by the drops | Failures |
|---|---|---|---|---|
| `long_preset0` | 5,150 passed, 1 failed | 175 | 17, 0 | busy |
| `long_preset1` | 5,150 passed, 1 failed | 175 | 17, 1 | busy |
| `long_preset2` | 5,150 passed, 1 failed | 175 | 9, 1 | busy |
| `long_preset3` | 5,150 passed, 1 failed | 342 | 29, 1 | busy |
| `long_pileup0` | 5,151 passed, 1 failed | 175 | 5, 0 | busy |
| `long_pileup1` | 5,151 passed, 1 failed | 176 | 6, 0 | busy |
| `long_pileup2` | 5,151 passed, 1 failed | 352 | 33, 2 | busy |
| `long_pileup3` | 5,150 passed, 3 failed | 242 | 19, 2 | busy, 4 frames with data dropped outside the case (and its summary) |

No frame was written invalid outside the window in any of these runs, and the latency was
19 crossings from the earliest link everywhere.

## Open failures and fixes not made

| Failure | Cause | Fix, not made here |
|---|---|---|
| `long`: 199 checks in all eight passes | measurements in the crossing window drop frames that `sequence` expects | give `sequence` the drop model of `rate`, or keep the window's crossings empty in the long cases as the colliders do |
| `rate`: 2 checks, dropped marker frames | the latency marker lies in the crossing window for a case that starts at crossing number 3,474 to 3,563 or 0 to 29 | place the marker outside the window in the testbench |

Both fixes are in the testbench, or would change the release 1.1 cases, so neither was
made. The README's figures for the long runs (20,289 checks, 0 failed) come from the
release runs before the window and were not repeated by this run.

## Not checked

Only seed 1 and the default drift ran. The long set ran with the subtraction on at the
default level and edges only, and no long case sets its own edges or a `params.txt` of its
own. The rate case was not run on other settings. The generator's check of bins and layers
was seen to refuse a case of 20 crossings (`model/tests/test_long.py`), and `pytest
model/tests` (652 tests) and `gen_vectors.py --check` pass.

## Testbench with the crossing window (60395f8)

The fixes of the table above are now made in the testbench, on the same RTL (79cad36 has
the RTL of this commit) and the same cases, which the generator wrote again before the runs.

The long cases run in a new `long` scenario, which is `sequence` with the measurement
handling of `rate`. Each pass watches the receivers, controllers and rings, checks every
measurement against the specification's rule (a receiver that sees `probe_armed` in its
crossings F to L writes invalid exactly F to L + 3, all inside the crossing window), and
compares the outputs and the readout with the expectation of `model/drop_frames.py` with
those frames dropped. Both scenarios call the same `check_measurements` and `remodel`. The
readout busy checks stay in `rate` alone, and `long` compares the readout event by event as
`sequence` does. Each case keeps its drops, windows and expectation in
`build/tb/long/CASE`. The release 1.1 cases are unchanged.

The latency marker is now placed by the crossing windows. Each pass reads WINDOW_START and
WINDOW_LEN of both sides and moves the marker back from 30 crossings before the case until
neither the marker nor the crossing after it (which holds its B towers) lies in a window. We
chose this over keeping measurements off the marker, which the specification gives the host
no means to do short of a shorter window for every pass. At the reset values a case that
starts at crossing number 0 (the rate case, `long_preset0`) gets its marker at 3,443, 121
crossings ahead, and `long_pileup3` (3,500) at 3,443, 57 ahead. The other long cases keep 30.
With WINDOW_LEN 0 a measurement can fall anywhere, so the marker stays at 30.

```
  long_preset3 seed 1 pass 4: 0 frames written invalid outside the window 3445 to 3563, over 2.7 orbits
  long_preset3 seed 1 pass 4: 6 measurements, 524 frames written invalid, 360 of them in case lines, 9449 ring slots watched
drop_frames: 360 frames dropped in 184 crossings, 23 output crossings and 2 events changed
  long_preset3 seed 1 pass 4: latency 19 crossings from the earliest link, 18 from the latest
...
latency 19 crossings in 8 passes
40641 passed, 0 failed
```

| Run | Before (testbench of 0c8284d) | After (60395f8) |
|---|---|---|
| `make -C sim/tb long` | 40,330 passed, 199 failed, 92 s | 40,641 passed, 0 failed, 108 s, 104 MB |
| `make -C sim/tb rate` | 211,943 passed, 2 failed, 225 s | 212,035 passed, 0 failed, 231 s, 1,846 MB |
| Rate case: frames written invalid, in case lines | 10,290, 10,054 | 10,416, 10,054 |
| Rate case: output crossings and events changed by the drops | 585, 13 | 585, 13 |
| Rate case: readout busy outside the burst | 25.9% | 25.9% (RO_STAT busy in 29.5% of 3,553 reads) |
| Latency, earliest / latest link | 19 / 18 crossings | 19 / 18 crossings in every pass |

The rate run gains 90 checks because the empty crossings between the marker and the case,
now 91 more, are each compared. It also counts 126 more invalid frames outside the case
lines. The recording now starts 20 crossings before the marker, 141 crossings ahead of the
case instead of 50, and we take the extra frames to be those of measurements in that
stretch (not traced). The drops in case lines are the same 10,054.

| Case | Measurements in the pass | Frames dropped in case lines | Output crossings, events changed by the drops |
|---|---|---|---|
| `long_preset0` | 6 | 172 | 20, 0 |
| `long_preset1` | 4 | 172 | 25, 1 |
| `long_preset2` | 6 | 145 | 5, 1 |
| `long_preset3` | 6 | 360 | 23, 2 |
| `long_pileup0` | 4 | 188 | 31, 0 |
| `long_pileup1` | 6 | 179 | 27, 0 |
| `long_pileup2` | 6 | 352 | 33, 2 |
| `long_pileup3` | 6 | 200 | 8, 2 |

The output crossings changed by the drops equal, case by case, the output crossings that
differed in the `sequence` run above, so the 199 failures were the measurements and nothing
else. No frame was written invalid outside the window in any pass.

### Checks seen failing

`long` on `long_preset0` and `long_pileup0` with `--drop-also 1000:4`, a frame that the
model drops but the board does not, failed the output compare once (line 999 holds that
link's A tower):

```
FAIL long_preset0 seed 1: output crossing 104434 (case line 999) is 223 276 000 3c0, expected 003 276 000 3c0
10283 passed, 1 failed
```

The same two cases with `--window-extra 1`, each measurement taken one crossing longer,
failed the window check on every measured link (12 failures, 10,282 passed). The
marker's guard, which fails a pass when the windows leave no crossing for the marker, was
not seen failing, because no scenario writes the window registers.

### Short set and what was not checked

`make -C sim/tb run` (`RUN_JOBS=2`, beside the long and rate runs) passed all thirteen sets
on 60395f8, among them `sequence` over the 18 short cases with 3,169 checks, `lag` with
1,074, `pileup-toggle` with 2,342 and `pileup-swap` with 2,343. The short cases start away
from the window, so their markers stay 30 crossings ahead. The short set was not run on
the testbench before this change, so the table has no before column for it.

Only seed 1 and the default drift ran, with the windows at their reset values. The
calibration marker of timing-in (`marker_shift`) is placed before the board's crossing
numbers are known and still may fall in a window, which no run here showed. `make test`
as a whole was not run; the short set is its part that this change touches.
