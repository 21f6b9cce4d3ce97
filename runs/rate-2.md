# Long run at rate, second run: fails since the centred tracking

`make -C sim/tb rate` was run by the release run of commit bc20c55 (`runs/release-1.md`)
on the same case as `rate-1.md` (written by `model/gen_vectors.py --rate`, 211,794
crossings, 520 accepts at a mean spacing of 400 crossings, a burst of 48). It failed:

```
FAIL rate seed 1: output crossing 305865 (case line 205994) is 341 033 000 180, expected 381 275 000 180
  rate seed 1: 148 output crossings differ
FAIL rate seed 1: event 549 (accept at case line 206060) differs, header abb60 00225, expected aab60 00225
FAIL rate seed 1: 3 events differ from the model
  rate seed 1: readout busy 25.9% of 206033 crossings outside the burst (RO_STAT busy in 29.5% of 3553 reads), specification 26%
211781 passed, 152 failed
```

The testbench binary of main built at fd62892 (after the tracking change was merged, before
this round's RTL) gives exactly the same counts on the same case, so the failure is older
than this round. `rate-1.md` passed on 1e3fb0d, before that merge. With `--drift 0` on the
bc20c55 binary, 19 output crossings and the same 3 events differ, at case lines 205,977
to 206,018.

Every differing crossing lies in one stretch near case line 206,000, that is about
224,000 crossings after the links aligned (the case starts 99,871 crossings after
power-up). This is when the first measurement of each receiver falls due,
(HALF_EYE - MEASURE_MARGIN) x DRIFT_TICK = 28 x 8,000 crossings after alignment
(`rtl/link/link_sweep.v`). During a measurement a receiver writes every frame invalid
(`rtl/link/link_rx.v`, HOLD), so its towers count as zero in those crossings, which the
model does not do, and the readout marks the three events that read those slices with
the error bit of header 0. The receivers' status was not traced in this run, so this
cause is taken from the timing and the headers, not observed.

The run is a listed miss in the README. Making it pass needs either measurements that
keep the line valid or a model that drops the same frames. Neither was started.
