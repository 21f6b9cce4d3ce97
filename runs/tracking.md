# Link tracking: drift over the whole line

The old tracking probed the eye edge with live frames, and the receiver test passed 0 to
2 frames per 2 ns of drift with two bit errors and good parity. The new tracking passes
frames only from the eye centre and writes every frame of an edge measurement invalid
(`doc/timing.rst`). These runs check it with the receiver testbench changed in one
place: phase E drifts the link by 3.3 ns one way and back at a set rate, instead of
waiting for one wrap. It was built from `sim/unit/link/tb_link_rx.v` for these runs only
and is not part of the repository, since the receiver drift test is written separately
from the specification.

The followed rate is 0.125 ps/us (`DRIFT_TICK` of 8,000 crossings per tap). The scaled
runs keep every margin in taps and run 64 times faster: 8 ps/us with `DRIFT_TICK` at
125. Each run counts the frames that reach the ring changed with good parity, and the
smallest distance from a sample whose frame was passed to the nearest bit edge.

| Run | Jitter (ps rms) | Measurements (met an edge) | Changed, good parity | Smallest distance (ps) | Valid frames | Invalid while aligned |
|---|---|---|---|---|---|---|
| up, then back | 12 | 19 (8) | 0 | 177.7 | 32,613 | 1,594 |
| down, then back | 12 | 17 (8) | 0 | 149.9 | 32,702 | 1,402 |
| down, then back, late divider start | 30 | 18 (10) | 0 | 179.5 | 32,972 | 1,234 |
| up, at 16 ps/us | 12 | 1 (1) | 30 | 0.2 | 12,136 | 167 |
| down, at 16 ps/us | 12 | 1 (1) | 19 | 0.1 | 12,133 | 135 |

The same bench also ran at the followed rate itself, 0.125 ps/us with `DRIFT_TICK` at
8,000, 53 ms of simulated time per run (about 80 minutes each), from the design one
step before the hold of the due age, which changes nothing in runs where the edges are
met:

| Run | Measurements (met an edge) | Changed, good parity | Smallest distance (ps) | Valid frames | Invalid while aligned |
|---|---|---|---|---|---|
| up, then back | 19 (10) | 0 | 148.0 | 2,111,683 | 1,524 |
| down, then back | 18 (9) | 0 | 164.6 | 2,111,438 | 1,463 |

At the followed rate no changed frame passed unflagged. At twice the rate the edge
reached the centre between measurements, frames with two errors passed, and the link
was lost and retrained, as `doc/timing.rst` says for drift above the rate. The frames
written invalid while aligned include two or three wraps, each of which holds the link
out of delivery for its 83 moves and the 16-frame check. The first three rows are from
the committed design. The 16 ps/us rows were run one step earlier, before the way back
from an edge met was made two taps longer, and were not repeated. That step raised the
smallest distance in the first two rows from 107.8 and 110.9 ps.

## Other checks on the committed design

`make -C sim/unit/link run` passes, with all four receiver runs at 0 changed frames
with good parity and 2 to 5 measurements each. `tb_link_side` aligns all 18 links 3,272
crossings after the configuration, as before the change. `make -C sim/tb run` passes
all seven sets with the same check counts as before (1,269, 777, 173, 330, 649, 357 and
814) and a latency of 19 crossings from the earliest link in every pass. Its 79-tap
eyes are due for a measurement 6.2 ms after a fix, longer than its runs after training,
so none is expected there (this was not traced).

One side's receivers and controller after `synth_ecp5 -nowidelut` (pin cells cut out,
as in the out-of-context run):

| Cells | Before | After |
|---|---|---|
| LUT4 | 4,473 | 4,474 |
| CCU2C | 425 | 451 |
| TRELLIS_DPR16X4 | 36 | 42 |
| TRELLIS_FF | 2,884 | 2,943 |

`make synth-check` passes on the whole design at commit 214913c (55,427 LUT sites,
31,950 flops). The later hold of the due age (one flop and a subtraction per side) was
synthesized only in the side table above.
