# Top-level testbench

The testbench runs `tau_top` in Verilator as a cycle-based model and plays the rest of the
board around it in C++: the bunch clock and the local oscillator, the 36 serial input links,
the merger that receives the four output pairs, the VME master, the accept and BCR lines and
the readout serializer. It judges the design by `doc/formats.rst`, `doc/units.rst`,
`doc/interface.rst` and the model's case files, and ends with one line, `N passed, M
failed`. The exit code is non-zero on any failure and also when nothing could run (a missing
or unreadable case file, a time-out, a board that never becomes ready, a `$finish` in the
design).

## Building and running

```
make -C sim/tb run                              the short set that CI runs
make -C sim/tb run STOP=1                       the same, ended at the first failure
make -C sim/tb cases CASES="tau jet" ARGS="--scenario r1 --phases 7"
make -C sim/tb long                             the model's long cases
make -C sim/tb rate                             the long run at rate (below)
make -C sim/tb latency-phase                    the latency at thirteen arrival phases
make -C sim/tb coverage                         line coverage of the RTL over the short set
make -C sim/tb netlist                          smoke test on the synthesized netlist
make -C sim/tb fourstate                        Icarus run, no unknown output after reset
make -C sim/tb build XMODE=unique               X values randomized instead of zero
make -C sim/tb cells                            self-tests of the cell models
```

| Variable | Default | Meaning |
|---|---|---|
| `FILES` | `rtl/files.f` | RTL file list, paths from the repository root |
| `CASES` | all of `tests/cases/index.txt` | case folders under `CASEDIR` (`cases` target, and the first step of `run`) |
| `ARGS` | | testbench options (`--help` lists them) |
| `XMODE` | `fast` | `--x-assign` and `--x-initial`, `unique` for random initial values |
| `THREADS` | 1 | Verilator threads |
| `TRACE` | 0 | 1 builds with FST tracing (`ARGS="--trace file.fst"`) |
| `TOP_PARAMS` | | `tau_top` parameters for simulation as NAME=VALUE pairs (`tau_top` has none at present) |
| `COVER_TARGET` | 90 | `coverage`: the line coverage in percent below which it fails |
| `NETCASE`, `NETTIME` | `tau`, 3600 | `netlist`: the case, and the time-out in seconds |
| `FOURSTATE_US`, `FOURSTATE_PLL_US`, `FOURSTATE_TIME` | 4000, 20, 7200 | `fourstate`: simulated microseconds, the sequencer's PLL reset in microseconds (shortened with a `defparam` to keep power-up short), and the time-out in seconds |
| `FORCE_X` | | `fourstate`: a signal to force to X, to see the check fail |

The build is `verilator -O3` with the cell models of `sim/cells/cells.f`, yosys's own
`cells_sim.v` where it lies, and a small wrapper (`tb_top.v`) that gives DTACK* its bus
pull-up. The cell models run in their harness mode (`ECP5_CELLS_DPI`), and no `--timing`
is used. Objects go to `build/tb/`.

## Scenarios

| Scenario | What it does |
|---|---|
| `cases` | every case once, links at random phases over a crossing |
| `r1` | every link at the same arrival phase, stepped over a whole crossing (`--phases`, default 10, steps of a non-whole number of bit times), one run per phase, boundaries on the bunch-clock edge (below); the read offset must be 4 or 5 in every run and the latency less the read offset identical in every pass, since timing-in raises the offset for start bits late in their window |
| `r2` | the multiplexing case on every link (run it on `mux_patterns`) |
| `r3` | cable skews spread over one crossing on top of the phases, then timing-in and the case |
| `clockloss` | the bunch clock is lost for 1.5 ms and then 0.5 ms, with the host bus read during the loss, idle frames required from 1.25 ms into the longer one, and the case after each |
| `glitch` | a runt pulse, then a missing pulse on the bunch clock, each followed by the case |
| `resets` | each domain reset alone in mid-traffic through the RESET register, reads of the domain during its reset and just after, then the case |
| `relock` | five relocks, each taking new PLL phase errors spread over +-12 ns (so a PLL's phase against the bunch clock moves by up to 23 ns at a relock) with the dividers starting on alternate edges, each followed by the case; the board relocks again where its phase check fails, and each repeated lock finds a PLL at its moved or its earlier error, at random (below); once the board runs again SEQ bit 9 must be clear and PHASE_LIMIT must count no failed check |
| `relock-fixed` | two runs at PLL phase errors fixed from power-up, with the array PLL 11.5 ns before and then after the link PLL (kept within +-11.5 ns of the bunch clock), and five relocks in all, each moving the errors by 0.2 ns and followed by the case; the dividers start on alternate edges, and the link PLL's error comes from `--pll-error` |
| `swap`, `sequence` | the cases one after another in one run, each with its settings; a preset or parameter set is loaded into the shadow bank and swapped in |
| `lag` | four runs with arrival lags of 0 to 3 crossings (below), each timed in with ARRIVAL_LAG, then the case judged against the bunch crossings that the frames carry |
| `presets` | three runs on the first case's preset: a mapped address whose slot is not the preset mod 4; an unmapped address, where SEQ bit 8 must be set and the outputs idle (also after a swap to a bank never loaded, and after the host's LOAD from staging until its swap), then the case, an array reset and the case again; and an address changed at SYSRESET* from mapped to unmapped to mapped on the last case's preset. The cases must run on their presets (no `params.txt`); CI runs it on `pileup_high`, whose subtraction is on, so a pass shows that the preset brought its pedestal table |
| `pileup-toggle` | PU_STAT against steady link words (below), then passes of the case, each with a PILEUP write in its middle that flips the subtraction enable, until writes have landed at every array cycle phase (0 to 4) in both directions, and a last pass (run it on `pileup_toggle`) |
| `pileup-swap` | the same with BANK writes that swap between the case's `params.txt` and `params_alt.txt` (run it on `pileup_swap`), with ARRAY_STAT read after every swap |
| `long` | `sequence` with the frames that edge measurements write invalid dropped from the model's expectation, as in `rate` but without its readout busy checks; `make -C sim/tb long` runs it on the model's long cases (below) |
| `rate` | one long case with a readout check per event and the readout busy fraction measured (below) |
| `cut-frames` | one candidate on every crossing, then twelve entries to state 1 in mid-traffic: RESET writes with bit 0, 1 or 2 whose DS0* falls 0.8 to 22.8 ns into a crossing (nine), a missing bunch-clock pulse (lock loss), the bunch clock stopped for 100 us and SYSRESET*; every frame from the entry until the pins stop must be whole (below) |
| `equal-clocks` | the oscillator at exactly 25 ns: with the CLKDIVF start fixed to the first and then the second edge-clock edge, the lock on the oscillator, and the lock on the bunch clock at seven offsets of the oscillator's rising edge (3.4 to 21.5 ns after the bunch clock's), must reach divider phase 0 on both sides with at most 4 wrong tries in RETRIES, the latter also state 15 |
| `clockloss-fault` | the bunch clock stops low from a falling edge, LOSS_TIME 20: 1 us later SEQ must show state 1 on the oscillator, with LOSSES 1, UNLOCKS 0, STICKY bit 6 set and 7 clear, the bunch domain down and the pins static, and frames from 1.2 ms must be idle; then RETURN_TIME 5, three accepts, the clock away for 100 us, the same fault, state 15 on the bunch clock later and the next accept numbered 0. CI runs it with `--pll-unlock-us 0.05` (below) |
| `wrap` | `r3`'s cable skews with timing-in on the crossing count of `doc/interface.rst`, whose offsets' recording is started so that in entry 200 the newest links carry bunch crossing 0 and the links one crossing older 3,563 (below) |
| `vme-abandon` | reads of ID and writes of SCRATCH in state 15 whose DS0* rises before any DTACK*, held 25 to 300 ns in 1 ns steps with DS0* falling at phases 3.7 ns apart against the oscillator, each followed by a read of the same word 80 ns or 400 ns after the rise or, in every third, 5 to 54 ns after it. The master holds the lines of the cycle given up for 40 ns after the rise, or until just before the read's DS0* falls. There must be no DTACK* from the rise to the read's DS0*, no drive of the bus (buffer on and turned towards it) from the rise to five oscillator cycles into the read, and the read must be acknowledged once, no sooner than five oscillator cycles and within 275 ns, or 325 ns when DS0* was high for less than 55 ns, with its data (either value of SCRATCH after a write). It takes about 8 s on f7ae73b |
| `vme-release` | cycles in state 15 after a DTACK* that the master's DS0* rises against 2 to 20 ns after it falls, before the next oscillator edge: 40 writes of SCRATCH, each followed by a read of it 40 to 54 ns after the rise; 64 staging writes at full speed, DS0* falling again 5 to 7 ns after DTACK* rises, read back afterwards; and 300 cycles of a random master. Every cycle is judged at the pins (below) |
| `vme-other` | after a pass of the case, 400 reads and writes of SCRATCH that follow another slot's cycle, answered by the board in that slot, with DS0* high 5 to 54 ns between the two, and 430 cycles of this board's given up at hold times of 20 to 268 ns, each followed by a cycle to another word 5 to 90 ns after the rise. Every cycle is judged at the pins as in `vme-release`, with rules for another slot's cycles and for cycles given up (below) |
| `late-edge` | one bunch-clock pulse at a time moved 3 ns late, 5 ns late, 3 ns early and 3 ns late, between passes of the case, with PLLs that drop LOCK and stop on the moved period and lock again after 16 steady periods; each must be taken at once as a lock loss on the bunch clock and followed by a relock with the same latency (below) |
| `latency-phase` | links 3m + 1 and 3m + 2 exactly one and two crossings behind link 3m (offsets 0 to 2); a run with the twelve earliest links spread over 8.9 to 13.1 ns after the bunch-clock edge, then runs with all of them at the middle of one bit time, `--phases` of the twelve (the phases keep 1 ns from the bit edges, counted from the step of the arrival bit from 5 to 6 at 8.82 ns that the receivers of 4d0e69a show, since links on both sides of a step need an offset of 3). Timing-in as in `lag`, RING_OFFSET 6 or 7 required (4 or 5 plus the largest offset, `interface.rst`, Timing-in), and two passes per run, each within 20 crossings (`--latency-limit` changes it) and alike within the run. The short set runs `--phases 2` (3.61 and 16.11 ns), and `make -C sim/tb latency-phase` all thirteen runs (71 to 99 s and 347 s on 9a2735c) |
| `bit-step` | `latency-phase`'s cabling with every link at the middle of arrival bit 0 (22.36 ns) in one run and of bit 11 (20.28 ns) in the other, timed in as in `lag`, and RING_OFFSET 7 required (5 plus the largest offset of 2). After the first pass the twelve links of offset 2 start one bit time later, and after the second pass one more, so that their start bits go from 12 to 14 and from 11 to 13 bits into their windows (below). All three passes must be bit-exact with one latency within 20 crossings, TAG_ERR must keep its count from before the first step, and each step must raise the moved links' arrival bit by one. It takes 53 to 73 s on f2b0ff4 |

Every pass of a case must give bit-exact output frames and readout, and the same pin-to-pin
latency as every other pass in the invocation. `--expect-latency N` also pins it across
invocations.

## What a run does

1. SYSRESET* for 1 us. The first read of the board ID waits for the oscillator domain to come
   out of reset, and acknowledge times are counted from then on. LOCK_TIME and RETURN_TIME
   are shortened (`--lock-time-us`, `--return-time-us`) and the orbit BCR starts.
2. Ready is SEQ in state 15 with traffic enabled, no domain down, and every link aligned
   with its training done.
3. The case's settings are written. A case on a preset runs at crate 2 x preset + 1, slot 8 +
   preset, which the preset table maps to that preset (slot mod 4 is the same preset), so the
   preset comes with the power-up. A case with `params.txt`, or a
   later case of a sequence, goes through the staging memory (360 words) or a preset LOAD
   into the shadow bank and a swap. A case's `params_alt.txt` is then loaded into the other
   bank. The pile-up keys `pileup_enable`, `pileup_level` and `pileup_edges` go to PILEUP,
   PU_LEVEL and PU_EDGE12 to PU_EDGE7 and are read back. The first case after a start
   leaves a register that it has no key for at its reset value, and a later case writes the
   reset value.
4. Timing-in. Each link's boundary is set six bits away from its arrival bit and both sides
   retrain. In `r1` (or with `--boundary edge`) every boundary goes instead on the bit at which
   the link sees the bunch-clock edge, found from the arrival bits and the known pin timing,
   so that a frame belongs to the crossing in which it reaches its pin. With boundaries tied
   to the arrival bit, the crossing a frame falls into steps by one somewhere in a phase sweep. With RING_OFFSET at 7, every link carries a crossing count (codes 1 to 255) and
   the spy memory takes one crossing of all 36 links, read at entry 200, or at entry 456 when
   the board numbers entry 200 within 128 crossings of the orbit wrap. A link that shows an older count gets
   a larger offset, so that all links tag each crossing alike. RING_OFFSET is then set by
   the rule of `doc/interface.rst` (4 plus the largest offset, or 5 plus it where a link of
   that offset has its arrival bit below its boundary or at bit 11), a second recording
   must show every link in the same slot (`--ring-offset` fixes the value instead), and the
   value must be the same in every run of an invocation.
5. A latency marker (the eight towers of the seed window at position 0, at full scale, so
   that no seed threshold hides it) gives the latency, and the crossing number in its
   output frame fixes how the board's crossings relate to the bunch clock.
6. Each pass starts where the tag of its first crossing has the case's `first_bcn`, with
   the marker 30 crossings before it and empty crossings around it. Accepts are sent at
   their crossing plus the accept latency. A measurement may write invalid any frame of a
   crossing in its side's crossing window, so the marker is moved further back when it or
   the crossing after it (which holds its B towers) would lie in the window of either side.
   The pass reads WINDOW_START and WINDOW_LEN of both sides for this. With the reset values
   a case that starts at crossing number 0 gets its marker at 3,443, 121 crossings ahead.

## Starts and pile-up registers

After power-up and after every SYSRESET*, once the board is ready, PILEUP must read 1 and
PU_LEVEL and the edges the defaults in `rtl/trig/pileup_defaults.vh`, and PU_STAT a level of
0 to 36 with its other bits clear. A run without that file fails.

From SYSRESET* rising, and from the return of the bunch clock after a loss, every output
frame up to the last read of SEQ that shows traffic disabled (bit 6 clear) must be an idle
frame with good framing. SEQ is read every 2 us while the testbench waits, and a start
after which SEQ is never read with traffic disabled fails, so the check cannot pass
unseen. The older check, idle frames before the data path first runs, only looks at
frames before the first non-idle one and does not see data frames sent before the enable.

## Writes in mid-traffic

`pileup-toggle` and `pileup-swap` steer each PILEUP or BANK write to a chosen phase of the
array cycle pattern. `cfg_watch.v`, bound into every `cfg_sync`, reports where each copy of
the array settings arrives in the array domain: the first cycle in which the synchronized
request differs from the last one taken, with its phase worked out from the slot ends
(`load_f` ends slots of three and two cycles, phases 0 to 2 and 3 to 4). DS0* of every
steered write falls a quarter of an oscillator cycle after an oscillator edge, so two writes
whose strobes lie an even number of cycles apart (50 ns, five array cycles) land at the same
phase, give or take the oscillator's drift of 50 ppm against the bunch clock. Ahead of each
pass two probe writes (SEED_THR with its own value), one on each parity of oscillator cycle,
show where a write lands. If neither lands at the target phase the pass is put off by an
orbit, in which the oscillator moves by about 4.5 ns against the array clock, for up to 24
orbits. The write itself goes where the middle of the case reaches the seed stage. Each
write takes the lowest phase not yet covered in its direction, and the writes go on until
every phase has been covered in both directions (at most 30).

Every case line of such a pass must give the frame of `expect_frames.txt` or of
`expect_frames_alt.txt` (the other enable, or bank B) for its crossing, never a frame that
is neither. Lines run on the old setting up to one line and on the new one from there, with
one change per write. The first line on the new setting must reach the seed stage after
DS0* of the write (pin crossing of its latest link plus 7), and the last line on the old
one no later than 1 us after it (pin crossing of its earliest link plus 4), the time that
`doc/interface.rst` gives a setting to reach a fast domain. Lines alike on both settings
count for either. The readout is the case's, with the output words of each slice taken
from the frame its crossing ran on.

After a swap, ARRAY_STAT is read for 2 us, the first read 0 to 320 ns after the write has
ended (80 ns later at each write, in five steps), which puts its DS0* 370 to 700 ns after
that of the write. Swap done and the bank in use must go from the old bank done,
through swap done clear, to the new bank done, and end there. A single read can miss the
interval in which swap done is clear, so the scenario requires it read clear after one swap
at least. After a toggle, PILEUP must read back what was written.

On the RTL with the subtraction (commit db22cd9) each scenario takes about 2.5 minutes and
4.3 ms of simulated time, and every write lands where the middle of the case (line 21 or 22
of 41) reaches the seed stage.

Both scenarios were seen to fail. On the release 1.1 RTL, which has no subtraction, every
pass fails on its frames. On a copy of `tau_top.v` whose window stamps take the live bank
in place of the bank sampled with the pedestals, `pileup-swap` fails on exactly one case
line per swap, in all ten, with a frame that is neither bank's.

PU_STAT is checked in `pileup-toggle` on steady words: for a count of 0, 36 and every edge
and one below it, that many links carry codes above PU_LEVEL (level + 1, 0x40, 0x80 + level
or 0xFF, half of them with the multiplexing flag set) and the others the level itself, half
of it, or 0xFF with a parity error. After 40 crossings PU_STAT must give the count and its
bin.

## Entries to state 1

`cut-frames`, `equal-clocks` and `clockloss-fault` run boards of their own from SYSRESET*
(LOCK_TIME 10, RETURN_TIME 20, and 2 and 5 in `equal-clocks`) without timing-in. They need
no case folder and ignore one that is given, as in `make -C sim/tb cases CASES=tau
ARGS="--scenario cut-frames"`. Their passing checks are listed with their figures.

In `cut-frames` the links carry the latency marker's towers on every crossing once the
links have aligned, so every data frame holds one candidate. Each entry comes 20 us after
the links are aligned again, and the frames of the 2 us before it give the payloads a
whole frame can have on each pair. From the entry until the pins stop, every frame must be
idle or one of those payloads, and on pair 3 its bcn bits must be one up from the frame
before. The merger frames on a fixed bit phase, so bits after the last whole frame that
begin with a start bit are completed with the static pin level and judged the same way.
Twelve zero bits are the pin held low and no frame. On seed 1 a run simulates 17.9 ms
in about 70 s.

`equal-clocks` fixes the CLKDIVF start (`--divider-start`) only from the state 2 ahead of
the lock that it judges, and alternates it before, so that a lock on the oscillator that
never reaches phase 0 does not hide the lock on the bunch clock. RETRIES is read in that
state 2 and again when state 4 is left, and a state 4 that lasts 60 us fails.

## Cycles after a released DTACK*

`vme-release` runs once the board has powered up and is in state 15, at its own slot. Its
master raises DS0* a set time after it sees DTACK* fall and lowers it for the next cycle only
once it sees DTACK* high. A board that releases DTACK* together with DS0* therefore lets the
master start the next cycle before DS0* can have been sampled high. The master gives up on
a cycle after 1 us without DTACK*, and the bus is then left idle for 500 ns. The cycles
come in three parts:

* 40 pairs of a write of SCRATCH and a read of it. The write's DS0* falls at phases 3.7 ns
  apart against the oscillator and rises 2 to 20 ns after DTACK* falls, which is before the
  next oscillator edge. The read's DS0* falls 40 to 54 ns after that rise, in steps of 0.36
  ns, or 6 ns after DTACK* rises if that comes later.
* 64 writes of staging words 0 to 63 at full speed. Each DS0* rises 2 to 20 ns after DTACK*
  falls and falls again 5 to 7 ns after DTACK* rises. The words are cleared beforehand and
  read back afterwards at the master's own pace (setup 40 ns, hold 30 ns, 40 ns after the
  release).
* 300 cycles of a random master drawn from `--seed`: reads of ID, reads and writes of
  SCRATCH and of staging words 100 to 107, DS0* held 1 to 60 ns past DTACK*, and the next
  DS0* falling 0 to 60 ns after the rise and 1 to 20 ns after DTACK* rises, whichever is
  later.

A cycle runs from one fall of DS0* to the next, and every cycle must meet these rules:

| Rule | Source |
|---|---|
| exactly one DTACK* fall, with DS0* low, no sooner than five oscillator cycles after DS0* fell and within 200 ns for a write and 275 ns for a read | DTACK* table and VME cycles in `doc/interface.rst`, VME bus in `doc/timing.rst` |
| DTACK* never falls with DS0* high | |
| a DTACK* that fell with DS0* low stays low until DS0* has been high for one oscillator cycle, so that it can have been seen high twice, and is released within 125 ns of the rise | VME cycles, DTACK* table |
| the buffer is on towards the bus only in a read, and with DS0* high only from before the rise of a read that had its DTACK*, for at most 125 ns | VME cycles |
| a read gives the value last written, or either value after a write that the master gave up | |

The first three faults of each kind are listed, and each part reports its counts. On the
slave of bfcdfda, seed 1 passes all 573 cycles in 13 s (2.4 ms simulated): writes are
acknowledged 150 to 174 ns and reads 230 to 249 ns after DS0* falls, and DTACK* is released
75 to 100 ns after DS0* rises.
`tb_vme` in `sim/unit/ctrl` has the same case on the slave alone: writes whose DS0* rises 2
to 20 ns after DTACK*, each followed by a read 40 to 54 ns after the rise or by a write 6 ns
after DTACK* rises.

## Cycles after another slot's cycle

The bus is shared by the boards of a crate, and each board answers only the cycles whose
A23 to A19 equal its `ga_slot`. The harness places a board in every other slot
(`OtherBoard` in `harness.h`). For a cycle to another slot that board pulls DTACK* low a
set time after DS0* falls and lets it go a set time after DS0* rises. The master sees the
wired line, which is low while any board pulls it, and the checks see this board's DTACK*
and buffer pins alone. Acknowledges of this board's that are judged with the allowance below
are left out of the run's slowest acknowledge.

`vme-other` runs after one pass of the case, so the board is timed in and in state 15. Its
cycles come in two parts:

* Four sweeps of 100 pairs. The master reads or writes word 3 in slot `ga_slot ^ 1` or
  `ga_slot ^ 16`, and the board there answers 100 to 300 ns after DS0* falls. DS0* rises 5
  to 55 ns after that DTACK*, at phases spread over the oscillator cycle, and the other board
  lets DTACK* go 1 to 4 ns later, when the master puts this slot on the lines. DS0* then
  falls for a read or a write of SCRATCH. Each sweep has 50 reads and 50 writes with DS0*
  high 5 to 54 ns in steps of 0.98 ns, the sweeps lie 0.25 ns apart, and every write is read
  back at the master's own pace.
* Cycles of this board's that the master gives up: reads held 20 to 268 ns and writes 20 to
  198 ns, in steps of 2 ns, twice each, at phases spread over the oscillator cycle. The reads
  include some given up with the buffer turned and some with it on towards the bus. The next
  cycle reads or writes another of SCRATCH and staging words 200 to 202, so that it cannot
  pass for the one given up. Its DS0* falls 5 to 54 ns after the rise, or 55 to 90 ns in
  every sixth, and the master holds the lines of the cycle given up for 40 ns after the rise
  or until just before that fall. A cycle whose DTACK* came before DS0* rose is an ordinary
  one, and the next DS0* falls once DTACK* is high. The four words are read back at the end.

Every cycle must meet the rules of `vme-release` above, with these added:

| Rule | Source |
|---|---|
| on another slot's cycle this board drives no DTACK* and never has the buffer on towards the bus | VME cycles in `doc/interface.rst` |
| a cycle given up (DS0* raised before DTACK*) gets no DTACK* after the rise and no read drive, and a drive in the first five oscillator cycles of the next cycle counts as its drive, since no answer can come sooner | VME cycles |
| every next cycle is answered, a read with its own word's data and a write at its own word | VME cycles |
| after a cycle given up and DS0* high for less than 55 ns, DTACK* may come up to 50 ns later than the limits of 200 ns (write) and 275 ns (read), and otherwise within them | DTACK* table and VME cycles |

On f7ae73b, seed 1 passes 278 of 278 checks in 44 s (3.2 ms simulated). The 400 cycles
after another slot's cycle are answered within the limits in every band of high time,
writes in 150 to 175 ns and reads in 225 to 250 ns, and this board drives no DTACK* and
never turns the buffer towards the bus on another slot's cycle. Every cycle after a
cycle given up is answered with its own data, within 213 ns for writes and 292 ns for
reads after DS0* high under 15 ns, 203 and 282 ns at 15 to 25 ns, and 171 and 250 ns at
55 ns or more.

`tb_vme` in `sim/unit/ctrl` runs the slave alone with another slot's cycle followed by one
of its own after DS0* high 5 to 54 ns in 1 ns steps at six phases, and with cycles given up
at 25 to 300 ns followed after 5 to 80 ns by a read or a write of another word.

## A moved bunch-clock edge

`late-edge` moves one whole bunch-clock pulse between passes of the case, 3 ns late, 5 ns
late, 3 ns early and 3 ns late again, on crossings of even, odd, even and odd number in the
harness's count, so
that one period is 28 or 22 ns and the next one 22 or 28 ns. The PLLs are run as the timed
EHXPLLL model of `sim/cells` behaves. They drop LOCK and stop their outputs on the moved
period (`--pll-step stop`) and lock again after 16 steady periods, so LOCK is low for about
470 ns. That is shorter than the LOSS_TIME + 4 oscillator cycles (600 ns at the reset value
of 20) that the clock monitor gets to see a stopped clock, so the board must act on the
LOCK low itself. Each move is judged as follows:

* LOCK, as the harness drives it, is low for less than LOSS_TIME + 4 cycles, or until the
  board resets the PLL, whichever comes first.
* SEQ read with DS0* falling 200 ns after LOCK fell shows state 1 with the bunch clock as
  reference.
* 2 us after LOCK fell, LOSSES reads 0, UNLOCKS 1, and STICKY has bit 7 set and bit 6
  clear. `clockloss-fault` requires the opposite for a stopped clock, so the two faults
  cannot pass for each other.
* From the latest instant at which that SEQ read can have been sampled (125 ns after its
  DS0* fell), every bit from the next frame boundary on is low, and no bit leaves from 5 to
  8 us after it. The frame under way may be completed or cut, since the PLLs stopped first.
* From 10 us after that instant, every frame up to the last read of SEQ with traffic
  disabled is idle, as after a start.
* Back in state 15, the reference is the bunch clock, RELOCKS has stepped, SIDE_STAT bit 0
  reads 0 on both sides, TAG_ERR does not change over 2,000 crossings, SEQ bit 9 is clear
  and PHASE_LIMIT counts no failed check. The next pass must be bit-exact with the latency
  of the first.

The counts and SIDE_STAT are read even when the board does not come back to state 15, so a
failing run shows what the board did instead. A failing pin check lists the bits of the
first pair with a high bit, from the entry, with the frame boundary marked.

On the RTL of 9a52fcd a run on `tau`, seed 1, passes all 1,027 checks. At each move SEQ
reads 0081 about 205 ns after LOCK fell, the board resets the PLLs 222 to 256 ns after
LOCK fell, before they can lock again by themselves, the pins stay low from the end of the
cut frame, LOSSES 0, UNLOCKS 1 and STICKY 0080 follow, RELOCKS steps by one, and all five
passes give latency 18. The pin check is the one that catches a board whose PLLs are left
free to start again while it waits for the serializers: every pair then completes its cut
frame and sends one more whole frame (4 failures on 085d059, one per move).

## Late start bits

A link of the largest offset whose start bit lies 11 or more bits into its window gets one
more crossing of read offset at timing-in (`doc/interface.rst`, Timing-in, step 3).
Tracking can move that start bit to 13 bits or more, and its frames are then written a
crossing later (`doc/design.rst`, Ring offsets). `bit-step` makes that move on the twelve
links of offset 2 and checks that no word is lost.

The start bits move by a whole bit time at once and not by drift. Following one bit time
at the tracked rate of 0.125 ps/us takes about 17 ms and a wrap in the crossing window,
which is too long for the short set. After a step of exactly one bit time the eye lies where it was
against the link clock, so every frame fails its framing at the centre. The receiver
loses its alignment after four of them, and its training centres it in the same eye
(the taps of the runs below came back within 9 of their old values) with the start bit
one later. That is the start bit a wrap would give, but the wrap itself (83 taps, its
frames written invalid) is not run here. Each step comes between two passes,
with the case's words repeated on the links, and waits until every moved link has lost
its alignment and every link is aligned and trained again.

On the RTL of f2b0ff4 both runs time in with RING_OFFSET 7 and give 20 crossings in all
three passes with TAG_ERR at 0, and the arrival bits go from 0 to 1 to 2 and from 11 to
0 to 1 (seeds 1 to 3). With `--ring-offset 6`, the value of the rule before f2b0ff4, the
latency is 19 and the scenario fails with 36 failed checks. At arrival bit 0 the passes
after each step have 11 wrong output crossings, and TAG_ERR reads 17,858 after the first
of them and 38,330 at the end. At bit 11 only the pass after the second step fails, with
11 wrong crossings and TAG_ERR at 60,387. The counts depend on how long the links run
between the step and the read.

## Arrival lag

In the other scenarios a link's start bits reach its pin 3 to 28 ns after the bunch-clock
edge, and the board's reset ARRIVAL_LAG of 1 then makes the frame sent in system crossing
`s` carry bunch crossing `s` (the tag shift of 0 that the marker finds in every scenario).
`lag` keeps that relation and moves every cable by `L - 1` crossings for a lag `L`, so that
the lag as `doc/interface.rst` counts it, to the crossing after the frame's own, is `L`.
Timing-in follows the procedure there: the crossing count is `1 + (b mod 128)` for bunch
crossing `b`, and after the read offset the host compares the count of the first spy entry
from 200 on that lies away from the orbit wrap with the board's number for it (SPY_BCN
plus the entry) and adds the difference to ARRIVAL_LAG, which must then be `L`. A third
recording must show no difference in 16 entries (from 200, or from 456 when entry 200 lies
within 128 crossings of the wrap), whose output frames must carry the count's low three
bits, the marker must come out with the known crossing, and the passes expect the known
crossings (outputs, accepts and readout) rather than what the marker reports. Every lag
must give the same latency.

In `wrap` a first recording gives SPY_BCN and, at an entry away from the wrap, how far the
newest link's count lies behind the board's number. A second recording is then started at the
`START_X` that puts crossing 0 of the newest links at its entry 200, and the run fails unless
its SPY_BCN is the one planned and entry 200 holds both code 1 and code 108. Timing-in then
goes on from that recording.

## Long cases

`make -C sim/tb long` writes the long cases with `model/gen_vectors.py --long` into
`build/model/cases-long` and runs all of them in one `long` run. Each case holds 5,000
crossings, so it spans at least one crossing window, in which the link sides measure one
receiver per side and orbit. Every pass is handled as in the rate run below: the
measurements are watched and checked, and the output frames and the readout are compared
with the model's expectation with the dropped frames. Each case keeps its files in
`build/tb/long/CASE`.

## Long run at rate

`make -C sim/tb rate` writes one case with `model/gen_vectors.py --rate` into
`build/model/cases-rate` (about 30 MB, so it is not kept in the repository; it takes about
5 minutes and is written again when the generator changes) and runs the `rate` scenario on
it. The case holds 211,794 crossings of taus, jets, noise and pile-up (preset 1, with the
pile-up subtraction on), 520 random accepts at a mean spacing of 400 crossings (100 kHz),
five slices each, and after the first half a burst of 48 accepts on consecutive crossings
with a quiet stretch after it. The links
drift as in every scenario (2 ps/us over +-120 ps). Every output frame is compared with the
model. Every accept must give one event in accept order; outside the burst it must be the
model's event, and in the burst, past its first 16 accepts (the queue depth), it may be a
header-only event with error flag 8 and the accepted crossing's `bcn`. The ACCEPTS, EVENTS
and HEADER_ONLY counters must agree. The readout busy fraction outside the burst is the
share of crossings with `ro_dav` high, and must be within 2 points of the specification's
26%. RO_STAT is read about once a microsecond throughout, and the share of reads with the
busy bit and the largest queue level are reported. Every read's busy bit is also compared
with the interval of `doc/interface.rst` (Readout), worked out from the crossings of the
accepts sent and the trailers seen on the readout lines, and a read whose span of 225 ns
before DS0* falls to 75 ns after holds a change of the bit is not judged. `--busy-shift N`
moves that prediction by N crossings to see the check fail.

About 224,000 crossings after the links align, every receiver's first edge measurement
falls due (`doc/timing.rst`), and in the case this happens near line 206,000. A receiver
writes every frame invalid from the crossing in which it first sees `probe_armed` until
four crossings after it falls (`doc/units.rst`, Link training), so those towers count as
zero and the events that read them carry error flag 11. The run therefore watches the
receivers, their controllers and the rings through `link_watch.v`, which is bound into
the RTL build (not the netlist's), and checks the following after the pass:

* A receiver that sees `probe_armed` in its crossings F to L writes invalid frames in
  exactly F to L + 3, and in no other crossing. Its controller holds it in a measurement
  in crossings F - 1 to L - 1 of the receiver's count, its delay line moves only in F to
  L, and it stays aligned.
* The rings present every case line once, with the word sent on every link, except for
  the frames written invalid. Those form the same runs as the receiver's invalid writes,
  at one fixed distance per link, and outside the case they carry only zero words.

The frames dropped in case lines go to `build/tb/rate/drops.txt` (the windows, with the
line's taps, to `windows.txt`). `model/drop_frames.py` then works out the outputs and events
with those frames dropped (a dropped word decodes like a word with a parity error, reads
out as zero and sets flag 11 of every event that reads it), and checks that nothing changes
away from them. The output frames and the readout are compared with that expectation. A
model that cannot run fails the pass. `--drop-also LINE:LINK` gives the model one more
frame to drop and `--window-extra N` lengthens every window, each to see its check fail.

## Models behind the pins

The bunch clock can lose a pulse, get a runt pulse, stop for a while or have one pulse moved
earlier or later by less than half a crossing.

Time runs on a grid of 25 ns / 24,000 (about 1.04 ps). The 40, 100, 120 and 240 MHz edges,
the 480 Mb/s bit times and a 25 ps DELAYF tap (24 ticks) are whole numbers on it. The loop
evaluates the design only at instants where some clock, pulse or bus signal changes.

Each link sends frames of the system crossings from its own arrival time, with a slow
triangular drift (`--drift`, default 2 ps/us over +-120 ps) and uniform jitter
(`--jitter-ps`). At every edge-clock instant the pin is set to the stream value at that
time minus the link's DELAYF tap count x 25 ps, and to a random value within 20 ps of a
transition. DELAYF cells are matched to their pins at start by driving each pin with its
link number.

Each EHXPLLL is followed by the harness: it measures its CLKI, locks after `--pll-lock-us`
on a steady reference, and then puts the feedback output's rising edge at every reference
edge plus the phase error. Outputs keep the CPHASE and FPHASE offsets of the cell, run on
at the last frequency when the reference stops, and drop LOCK on a reference phase step
(`--pll-step keep` holds it, and `--pll-step stop` also stops the outputs until the next
lock, which then starts them on the feedback edge). On the oscillator they run at its frequency (+50 ppm). A
new phase error set by a scenario (`relock`, `relock-fixed`) is taken by the next lock.
Every lock after it that the board causes lands at the moved error or back at the one from
before the move, each half the time (drawn from `--seed`), so a board that relocks after a
failed phase check may need several tries. That a lock can come back at the earlier phase
is an assumption about the device (`doc/clocks.rst`, Relock check); a PLL that stayed at the
moved phase would keep the board relocking with its outputs idle. Each CLKDIVF asks the
harness on every reset whether its first edge comes on the first or the second ECLK edge (`--divider-start`). Each IDDRX2F and ODDRX2F released from reset while
its edge clock runs asks for its word phase (`--gearing-start aligned`, `shifted` or
`random`, drawn from a generator of its own per seed, see `sim/cells/README.md`).

Both PLLs take their reference from a LUT on the two raw 40 MHz pins. The harness sees
which pin is selected from CLKI wherever the two pins differ, and a change of selection is
a switch. A LUT can glitch when its select input changes, so every switch gives the PLL a
runt pulse, which counts as a reference edge for a PLL out of reset and fails the run.
With `--verbose` the PLL report gives the switches and those made out of reset.

The output pairs are sampled at every ODDRX2F edge, framed on the one bit phase at which
eight frames in a row are idle or empty frames with good start, stop and parity bits, and
grouped by the crossing in which their start bit leaves. The four pairs share one edge clock,
so every pair that is framed must start its frames on the same bit as the others.

## Readings of the specification

These are the testbench's readings where the documents leave room:

* `l1a` and `bcr` are driven for one crossing from 3 ns after a rising bunch-clock edge,
  as the sender launches them, so the board's falling-edge capture takes them half a
  crossing later. A pulse belongs to the crossing that the next rising edge starts. `bcn` is 0 in the next one,
  and an accept sampled in crossing `j` takes crossing `j - LATENCY`.
* The arrival bit and the boundary count bit times 0 to 11 within the link's crossing, and
  a new boundary takes effect when the side next retrains.
* RING_OFFSET has no specified value, so the testbench finds it (step 4).
* START_X counts `xnum`, which the host cannot read. The first spy recording starts at 0
  and may wait up to 4,096 crossings, and later ones start from an estimate.
* The spy done bit clears when the spy is armed again.
* The oscillator domain's reset after SYSRESET* has no specified length.
* The accept number restarts only with a reset of the bunch domain, a clock loss included.
* A header-only event keeps the `bcn` of its accepted crossing in header 0, as every event
  does in `doc/formats.rst`; the design at present gives 0 for accepts past a full queue.
* PU_STAT is read only on steady link words, because its crossing cannot be told from a
  host read.
* A write lands at a phase of the array cycle pattern where the array domain first sees its
  copy's request. The setting itself changes at the next slot end, when the copy is taken.
* A read whose DS0* rises while its buffer is already on towards the bus, one cycle ahead
  of DTACK*, counts in `vme-abandon` as a drive after the rise.
* A drive of the bus in the first five oscillator cycles of a cycle belongs to the cycle
  before it, since no answer can come sooner.
* Another board answers a cycle to its slot and no other, and lets DTACK* go a few ns after
  DS0* rises. Its read data are not modelled on the bus.
* PLL LOCK falls 2 us after the reference stops (`--pll-unlock-us`), after the clock
  monitor's 500 ns, except in `clockloss-fault`, which CI runs at 50 ns. The device drops
  LOCK within about two missing reference periods, as the timed EHXPLLL model of
  `sim/cells` does, so only the short fall shows a board that takes a clock loss for a
  lock loss. `clockloss` keeps 2 us and does not see it.
