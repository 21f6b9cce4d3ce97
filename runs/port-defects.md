# Five faults at the ports of tau_top

Five faults were found by driving the whole of `tau_top` from its ports against the
specification: abandoned VME cycles that still got DTACK*, output frames cut at every
entry to sequencer state 1, a divider resync that repeated itself when the oscillator and
the bunch clock run at one frequency, a stopped bunch clock taken as a lock loss, and a
pin-to-pin latency of 21 crossings at late arrival phases with a link offset of 2. Each
got a top-level scenario written from the specification, first seen failing on the RTL of
4d0e69a (release 1.2's RTL with testbench changes only), and each was mended in the RTL.
All runs below are the Verilator build of the top-level testbench, seed 1, unless given.

## Scenarios on the old and the mended RTL

| Scenario | RTL of 4d0e69a | Mended RTL | Run time |
|---|---|---|---|
| `vme-abandon` | 12 passed, 48 failed: of 276 reads and 276 writes whose DS0* was held 25 to 300 ns, 115 reads and 76 writes got a DTACK* up to 147.7 ns after DS0* rose, and 129 reads drove the bus up to 122.7 ns after it | 17 passed, 0 failed; 100 abandoned writes took effect, which the specification allows | 24 s |
| `cut-frames` | 9 of 12 entries to state 1 stopped the pins 2 to 10 bits into a frame that began with a start bit; the lock loss, the clock loss and SYSRESET* among them left frames that read as well-framed data | 13 passed, 0 failed (4de64dc and later; on 554600d, before SYSRESET* waited for the serializers, SYSRESET* still stopped the pins 2 bits into a frame) | 71 to 88 s |
| `equal-clocks` | 8 of 16 locks never left state 4: 32 wrong tries in 60 us with the oscillator 3.4 to 4.9 ns and 21.5 ns after the bunch clock (first-edge start) or 9.3 and 16.0 ns (second-edge start), and on the oscillator reference with the second-edge start | 16 passed, 0 failed, at most 1 wrong try | 31 to 53 s |
| `clockloss-fault` (`--pll-unlock-us 0.05`) | 1 us after the last edge SEQ 0x0081, LOSSES 0, UNLOCKS 1, STICKY 0x0080, bunch domain running; no idle frames at 1.2 to 1.5 ms; after a 100 us outage the next accept numbered 3 | 8 passed, 0 failed: state 1 on the oscillator, LOSSES 1, UNLOCKS 0, STICKY 0x0040, pins static 0.73 us after the last edge, idle frames from 1,016.6 us, the next accept numbered 0 | 125 to 280 s |
| `latency-phase`, 13 phases | latency 21 at 9 phases (8.9 to 24.45 ns), 20 at 4 (1.53 to 7.78 ns) | on 2d1788a 20 at 12 phases and 21 at 24.45 ns (release run, `release-6.md`); on f2b0ff4 19 at 10 phases and 20 at 20.28, 22.36 and 24.45 ns, 5,941 passed, 0 failed | 347 to 461 s, 371 s on f2b0ff4 |

`clockloss-fault` with the harness's old LOCK delay of 2 us passes on the old RTL, which
is why `clockloss` never saw the fault: the clock monitor's 0.5 us then came first. The
unit benches got their own checks, each seen failing on the old RTL: `tb_vme` (3,366
errors on the old slave), `tb_host` (9 for the clock loss, 188 for resets before the
serializers' answer, 253 for the release edge), the new `tb_clocks` (0 of 7 tries
flipped the divider phase, against 7 of 7), and `out_path_tb` (all 12 phases).

## Causes and mends

**VME.** The read states advanced without looking at DS0*, and the slave acted on the
register file's answer while its two-sample synchronizer did not yet show DS0* high.
DTACK* and the buffer enable are now gated with DS0* at the pin and with any high sample
since the cycle began, and a DTACK* held across an edge with DS0* low is kept until DS0*
has been seen high twice. `tb_host` then needed masters that keep DS0* high for at least
55 ns between cycles, since a DTACK* released with DS0* can no longer be seen by a slave
that samples only twice.

**Cut frames.** The sequencer raised the PLL reset, edge-clock stop, divider reset and
serializer reset in the first cycle of state 1. It now first asks the serializers to go
quiet: each ends its frame, sends zeros from the next frame boundary and answers, and the
resets follow the answer, or 40 cycles for a dead link clock. SYSRESET* takes the same
path through a stage in `host_top` that runs on power-on values. The serializers' own
link-cycle count now follows the link timebase while they are held, so their first frame
after the release is not moved at the start.

**Equal clocks.** Each try released the edge clock at the same point of the oscillator
cycle. The release of ECLKSYNCB STOP is now retimed on `c40_l`, on its rising edge or on
the falling edge after it, alternating at every try. Half a crossing is three edge-clock
periods, so the divider starts on edges of opposite parity from one try to the next.

**Clock loss.** The PLL drops LOCK within two missing reference periods, so the lock-loss
branch came first and states 1 and 2 did not watch the clock. A LOCK low on the bunch
clock now counts only after LOSS_TIME + 4 cycles, and a loss in states 1 and 2 starts
state 1 again with the oscillator.

**Latency.** The receiver wrote every frame at the end of window n + 2. It now writes a
frame at the end of the first window in which it is complete, tagged n - 1 - offset, so
the tag does not depend on the write time. At 24.45 ns the latest links' frames end one
bit into the window after next, the read offset must be 7, and the latency stays 21
(`doc/design.rst`, Latency).

The output ring gave that crossing back (6b52ece). It was read three crossings after its
write, a margin derived for PLLs up to 25 ns apart, while the input rings already need
them within 12.5 ns of each other. Read two crossings after the write, it keeps 14.2 ns
under that bound, and every output frame leaves a crossing earlier. Timing-in then takes
the extra read-offset crossing also at arrival bits 11 and 0 (f2b0ff4), so that a start
bit moved two bits by tracking after timing-in cannot make a largest-offset link's write
a crossing too late for the ring. Those phases reach the limit of 20 with an offset of 2,
and `latency-phase` gives 19 or 20 at all 13 phases.

## Not run or still open

- `sim/drift` watches only the ring writes, and it first judged the frames by the
  crossing of the write, which reported the frames of every link whose start bit moved
  from 12 to 13 bits into its window as changed (4,693,283 to 6,858,744 per seed in the
  release run of 2d1788a). It now judges them by the crossing that their ring slot
  stands for. It has no read side, so the ring's tolerance of that step is not run there.
- The VME paths from the DS0* pin to the DTACK* and buffer-enable pins are combinational.
  Their delays in `doc/timing.rst` are assumed, since nextpnr times no pin-to-pin path.
- The quiet handshake's margin (about 37 ns from the last word to the reset) comes from
  the synchronizers' design, not from a timed simulation.
- `equal-clocks` runs the oscillator reference at one offset, and the case of an
  oscillator 3 ps per period slower than the bunch clock is not run.
