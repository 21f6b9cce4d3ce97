# Long run at rate with the crossing window

This run checks the crossing window of the link sides' edge measurements (`doc/units.rst`,
Crossing window) on the long case at rate, with the window at its reset values (3,445 to
3,563), an arrival lag of 3 and receivers trained against a line end. The RTL is that of
commit 35328aa, the testbench that of the commit that adds this record.

## Setup

The rate scenario now lengthens every cable by two crossings, so that timing-in finds and
writes ARRIVAL_LAG 3 (the other scenarios' cabling gives 1), and checks that it does. The
ring watcher's slots give each frame written invalid with the crossing that its data carry
(`bcn` less the data lag, as the slice buffer counts it). A new check fails the run on any
such frame outside the window, and the run prints the invalid frames per link and orbit.
The stream phases are those of `rate-3.md`, where links 6 and 17 trained open at a line
end. They still do: their first measurements here went down to taps 1 and 0 without an
edge (`build/tb/rate/windows.txt`), and link 17's next one went 51 taps out, about the
reach that a half eye raised to 44 gives.

The first run failed 4 checks on links 5 and 23, and the testbench was changed. The
recording of the pass began while both were in a measurement, because measurements now
come every orbit at the end of the orbit, where the pass happens to start. The receiver
then had `probe_armed` from the first recorded crossing while the controller's record
began a crossing later, and the ring runs of that measurement were cut differently. The
window check now leaves such a joined measurement out of the controller and ring-run
compares (it still counts its invalid frames), and the repeat passed.

```
  rate lag 3, seed 1: board's crossings 2 late at ARRIVAL_LAG 1, arrival lag 3
  rate lag 3, seed 1: 0 frames written invalid outside the window 3445 to 3563, over 61.0 orbits
  rate lag 3, seed 1: invalid frames per orbit by link: 4.4 3.9 3.9 4.3 4.6 5.0 6.1 5.8 5.7 5.2 5.4 6.0 4.4 4.5 4.0 4.6 3.9 4.7 4.3 4.3 4.6 4.5 4.1 4.8 6.1 5.1 5.3 6.0 5.1 5.8 4.5 4.2 4.3 4.0 4.0 3.9
  rate lag 3, seed 1: 122 measurements, 10446 frames written invalid, 10210 of them in case lines, 217231 ring slots watched
drop_frames: 10210 frames dropped in 5334 crossings, 639 output crossings and 14 events changed
  rate lag 3, seed 1: latency 19 crossings from the earliest link, 18 from the latest
  rate lag 3, seed 1: readout busy 25.9% of 206033 crossings outside the burst (RO_STAT busy in 29.1% of 3553 reads), specification 26%
211939 passed, 0 failed
run time 217.84 s, 1476228 kB
```

| Figure | `rate-3.md` (release 1.1 schedule) | This run (window) |
|---|---|---|
| Arrival lag | 1 | 3 |
| Measurements | 38 on 16 links | 122 on all 36 links, one per side and orbit |
| Frames written invalid | 3,160 | 10,446 |
| Invalid frames outside the window | not counted, measurements ran in any crossing | 0 |
| Invalid frames per link and orbit | not counted; links 6 and 17 lost about 60% of their frames for 1,700 crossings | 3.9 to 6.1 |
| Links measured at every visit | 6 and 17, for about 1,700 crossings | none |
| Checks | 211,932 passed, 0 failed | 211,939 passed, 0 failed |

Every receiver is now measured every 18 orbits whether due or not, so the side spends
more frames on measurements than release 1.1, whose receivers with 79-tap eyes were due
only every 6.2 ms. All of them fall in crossings that the colliders keep empty. In the
case the window's crossings carry data, so the model drops 10,210 frames and changes 639
output crossings and 14 events, which the testbench compares as before.

## Checks seen failing

The same run with `ARGS="--crossing-window 3446:119"`, a checked window one crossing
later than the board's, failed the new check on the first frame of 120 of the 122
measurements, which start in the window's first crossing (224.6 s):

```
  rate lag 3, seed 1: 120 frames written invalid outside the window 3446 to 3564, over 61.0 orbits
FAIL rate lag 3, seed 1: 120 frames written invalid outside the crossing window
211938 passed, 2 failed
```

The printed end of that window (3564, meaning crossing 0) is now given modulo the orbit.
The check that timing-in finds ARRIVAL_LAG 3 was not run on a wrong lag.

## Timing out of context

`make -C sim/unit/link ooc` and `ooc-rings` ran once on seed 1 (link clock timed at 160
MHz, array clock at 133 MHz). The side's critical path is the measurement's way back from
an edge (`back_room` against `back_edge` into the move count), which release 1.1 has
as well.

| Target | Release 1.1 RTL (ac1fedc) | Window RTL (35328aa) |
|---|---|---|
| `ooc`, side alone, link clock | 152.5 MHz | 148.6 MHz |
| `ooc`, LUT4 / CCU2C / flip-flops of one side | 4,537 / 463 / 3,209 | 4,991 / 586 / 3,481 |
| `ooc-rings`, link clock | not run | 157.3 MHz |
| `ooc-rings`, array clock | not run | 175.9 MHz |

The release 1.1 figure comes from the same commands run on that commit's `rtl/link` and
`rtl/common`. Both sides stay above the 120 MHz link clock, and the window logic adds
about 580 LUT sites and 270 flip-flops per side. `make synth-check` of the whole design
passes on 402b12f with 57,519 LUT sites, 146 MULT18X18D, 95 block RAMs and 33,137
flip-flops, against 56,465 LUT sites and 32,457 flip-flops in the release 1.1 synthesis.
No place and route of the whole design was run.

On the same RTL the top-level short set passed with the counts of release 1.1 (1,269
checks in `sequence`, 777 in `r1`, 643 in `relock` and so on, `RUN_JOBS=1`), and `make -C
sim/unit/link run`, which now includes `tb_link_window`, passed.

## Not checked

Only seed 1 of the case ran, and no window straddled a BCR, a window write or a relock;
those outcomes of `doc/interface.rst` have no test at the top level. No wrap fell in the
run. The side drift test with the default window (design review D2) was not run: scaled
drift rates cannot wait whole orbits between measurements, and the real rate takes hours.
