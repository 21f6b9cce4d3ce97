# Side drift harness

The harness runs both `link_side` instances (`drift_top.v`, 36 receivers and their two
controllers) in Verilator and plays the 36 input links in C++ (`drift_main.cpp`). It trains
the links, sets each boundary six bits from its arrival bit, retrains, takes every link's
frame shift, and then starts the drift with a third retrain. From there on every ring write
is sorted into correct, invalid, parity error and changed without a flag, against the frame
shift found before the drift, and every entry into `M_LOST` counts as a loss of alignment.

| Target | What it does |
|---|---|
| `make run` | one run, `SEED` (1), `SPEEDUP` (1), `ARGS` for the options below |
| `make release` | seeds 1 to 3 at the real rate, failing if any fails (release step `link-drift`) |
| `make speedups` | one run per factor of `SPEEDUPS` on `SEED`, one line each |
| `make mutant` | a receiver copy that writes measured frames valid, on which the run must fail |

A run passes with no frame changed without a flag, no loss, every link aligned again after
the retrain and measured at least once, and the whole drift run inside `TIMEOUT` (1,800 s).
The report goes to `build/drift/report_<tag>_seed<n>.txt`, the log beside it, and only the
report's `PASS drift` line passes the run.

| Option | Default | Meaning |
|---|---|---|
| `--rate` | from `doc/timing.rst` | followed drift in ps/us |
| `--speedup` | 1 | factor on the rate, which must match the build's `DRIFT_TICK` (8,000 / factor) |
| `--extent`, `--no-back` | 3,200 ps, and back | drift from the retrain, even links later and odd ones earlier |
| `--eye` | 883 ps | eye at the sampling flop, made by a fixed closure of each transition |
| `--jitter` | 12 ps rms | jitter on each transition, a sum of four uniform draws |
| `--seed` | 1 | moves every link by 611 ps per step and draws the jitter |
| `--tail` | 4,000 | crossings counted after the drift ends |
| `--verbose` | | every sweep result, measurement, wrap and loss in the log |

A transition comes 600 ps early after a single bit and 600 ps late after a longer run at
the default eye, so the sweep meets both extremes within its eight frames and finds the eye
that the measurements meet. The margin in the report is the least distance from the live
sample to that eye edge over every crossing in tracking.
