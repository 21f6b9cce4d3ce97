# Readout busy bit, timing-in at the orbit wrap and the phase-not-recovered flag

Three host-side items were closed together, each with a testbench check that was first
seen failing. Every run below used the Verilator build of the top-level testbench with
seed 1 unless given.

## RO_STAT busy bit

The bit was reported but not judged, because its interval was not specified. We read it
off `readout_event.v`: it is the OR of a non-empty accept queue, an accept past a full
queue, a busy event builder and the builder's own `ro_dav`. Since the launch cells add a
crossing, the bit falls as the trailer reaches the pins, and it rises two crossings after
the L1A is taken, well before the header, because each event waits for its slices.
`stat_sync` and the VME slave then put the instant that a read shows between 225 ns
before DS0* falls and 75 ns after (`doc/interface.rst`, Readout). The rate scenario now
predicts the bit from the accepts it sends and the trailers it sees and judges every read
whose span holds no change.

| Run (RTL of ac1fedc, `--scenario rate`) | Reads judged | Wrong | Not judged | Result |
|---|---|---|---|---|
| prediction as specified | 3,593 | 0 | 153 | 211,933 passed, 0 failed, 258 s |
| `--busy-shift 4` | 3,589 | 7 | 157 | 6 failed |
| `--busy-shift -4` | 3,598 | 0 | 148 | passed |
| `--busy-shift -8` | 3,614 | 8 | 132 | 6 failed |

A prediction four crossings early still passes, because the specified span is 300 ns
wide and the simulated reads sample late in it (the model has no synchronizer that takes
an extra cycle). The bit is set in 29.5% of the reads against 25.9% of crossings with
`ro_dav` high.

## Timing-in at the orbit wrap

Step 2 of timing-in took its link offsets from entry 200 of the spy recording, whatever
crossing the board gave it. The count `1 + (b mod 128)` jumps by 21 at the wrap, so a
recording whose entry 200 straddles it gives the older links offsets of 21 or 22. The new
scenario `wrap` (the case `tau`, seed 7, `r3`'s skews) takes a first recording, works out
where the newest links carry crossing 0, and starts the recording of step 2 there. It
checks that SPY_BCN is the one planned and that entry 200 holds codes 1 and 108 before
the offsets are used. Step 2 now reads an entry that the board numbers 128 to 3,435, as
step 4 does.

| Procedure | `wrap` | `r3` | `lag` |
|---|---|---|---|
| entry 200 (1f4c5c9) | 45 passed, 32 failed (30 links at offset 21 or 22) | not rerun | not rerun |
| entry away from the wrap | 180 passed, 0 failed | 173 passed, 0 failed | 794 passed, 0 failed |

## Phase not recovered

The board relocked without limit and told the host nothing beyond PHASE_RETRIES. The
sequencer now counts failed checks since the last that passed and sets SEQ bit 9 once the
count reaches PHASE_LIMIT (register 0x019, 16 after reset). It still relocks, so the
outputs stay idle. `tb_host` drives three failing checks with the limit at 3 and passes;
the mutants that compare with `>` instead of `>=` and that never clear the count fail it
(3 and 8 failure lines, `make -C sim/unit/ctrl mutants`, 20 of 20 caught). After every
relock of `relock` and `relock-fixed` the testbench now requires bit 9 clear and no
pending count. A build whose sequencer never clears the count fails `relock` on five of
its relocks (643 passed, 5 failed, PHASE_LIMIT reading 0x0310 to 0x0810).

| Run (short set, RTL with the flag) | Checks |
|---|---|
| `relock`, jet | 648 passed, 0 failed |
| `relock-fixed`, jet | 819 passed, 0 failed |
| the rest of the short set (before the relock check was added) | `sequence` 1,269, `r1` 777, `r3` 173, `clockloss` 330, `resets` 649, `glitch` 357, `relock-fixed` 814, `lag` 794, `presets` 781, `relock` 643, `wrap` 180, each with 0 failed |

Not checked: a PLL that never comes back, since the testbench's PLL model returns to the
earlier phase half the time, so the flag has not been seen set in the top-level
testbench; the way out through SYSRESET* and a new timing-in has not been simulated.
