# Wall time of make test

`make test` runs its steps through `flow/run_tests.py` with seven slots (half of the 15
cores). Three steps are long. The testbench verilates the whole board, compiles it and
runs the short set. The planted faults build and run the same testbench twice more, on
the two mutants checked by `tb` (P2, P5), and run a second full synthesis for P4.
Synthesis is followed by the pack. The other steps took from 1 s to 5.5 minutes in the
first run below.

## Where the time went

We timed the steps on a run of `make test` at commit 069fbdb from an empty build folder
(started 02:07 UTC at a load of 0.2, which rose to 70 within 20 minutes, mostly from this
run's own compilers beside four place-and-route jobs and other simulations):

| Step | Started | Took | Notes |
|---|---|---|---|
| tb | 64 s | 3152 s | verilated in 251 s, compiled from 02:12 to 02:45, short set from 02:45 to 03:00 |
| synth | 84 s | 2030 s | |
| device-pack | 2114 s | 385 s | |
| plant | 140 s | 3349 s | P2 and P5 verilated in 420 and 405 s, compiled to 02:49, sets to 03:05 |

The causes, step by step:

- The long steps were last in the list, so they waited for slots behind short steps.
- The testbench compile passes `-CFLAGS -O2`, which the Verilator makefile puts after
  `OPT_SLOW`, so the `__Slow` files (initial and settle code, 68 of 131 MB of C++) were
  built at -O2 and not at the -O1 that the Makefile asks for. One 2 MB `__Slow` file
  compiles in 9.6 s at -O1 and in 29.0 s at -O2.
- Each of the three board builds ran `make -j 15`, so 45 compilers ran at once on 15
  cores that were also placing and routing.
- A mutant's testbench ran all ten sets to the end, although the first FAIL line
  decides the check. In the run above every set of P2 and two of P5 printed FAIL lines
  within three minutes, while their `clockloss` sets ran on to 03:05 (15 minutes of sets in all).

Verilation itself is single-threaded: 225 to 250 s of CPU, of which the table stage takes
102 s and the two DFG passes 70 s (`--stats`). With `--verilate-jobs 4` it used 223 s of
CPU on four threads, so we left it as it was. Dropping the table stage (`-fno-table`)
was not tried to the end, because its effect on the run time of the sets was not measured.
In synthesis, `memory_libmap` takes 43% of the time (246 of 744 s in an earlier log). The
pack spends most of its time loading the netlist (72 s under load) and in the pre-pack
script `flow/lane/chain_ends.py` (about 60 s under load).

## Changes

| Change | File |
|---|---|
| The planted faults, the testbench, synthesis and the pack go first in the step list | `flow/run_tests.py` |
| `STOP=1` ends the other sets at the first FAIL line or failing set, and the planted faults use it | `sim/tb/Makefile`, `ci/plant.py` |
| The optimization level moves from `CFLAGS` to `OPT_FAST`, `OPT_SLOW` and `OPT_GLOBAL`, so the `__Slow` files build at -O1 and the rest at -O2 as before | `sim/tb/Makefile` |
| A mutant's testbench compiles with four jobs, and the main testbench keeps `nproc` | `ci/plant.py` |

Every step, scenario, unit test and planted fault runs as before, on the same inputs.
`make -C sim/tb run` without `STOP` behaves as before and runs every set to its end.
`STOP=1` was seen to stop on a set that printed FAIL after 3 s (every set then ended, with
exit status 143, and the target failed within 4 s where it had taken 41 s) and on a set
that crashed without a FAIL line, and to run a passing set to its end.

## Result

We ran `.ci/run` on a fresh clone of the changed branch with an empty HOME, started at
02:33 UTC, while the run above was still going (load 70 at the start, 17 at the end). It
passed every step (15 passed, 0 failed, `unit-link-drift` failing as listed) and all four
planted faults that are not marked equivalent were caught. `.ci/run` took 37 min 53 s,
against 58 min 10 s for `make test` above. The short set's `clockloss` set was again the
last to end (03:02 to 03:08), and every set of P2 and P5 was ended within 40 s of its start
(exit status 143 each), against 15 minutes before.

Verilation was slowed most by the load: 938 s of wall time for 243 s of CPU in each of the
three builds. The main build compiled in 826 s (02:48 to 03:02) against 1988 s before,
at a lower load, and the mutants' builds with four jobs each took 21 minutes against 33.

| Run | Commit | Load at start | Total | tb | synth | device-pack | plant |
|---|---|---|---|---|---|---|---|
| before, `make test` | 069fbdb | 0.2, rising to 70 | 3490 s (58 min) | 3152 s | 2030 s | 385 s | 3349 s |
| after, `.ci/run` | 57d8e4e | 70, falling to 17 | 2249 s (38 min) | 2169 s | 1859 s | 196 s | 2249 s |

Not checked: a run on an idle machine. Both runs above shared the machine with four
place-and-route jobs and other simulations, and they overlapped each other from 02:33,
so neither total shows the twenty-minute aim either way.

P4, listed in `ci/equivalent.txt` as an equivalent fault, was caught in both runs: without
`-nodsp` synthesis maps 148 MULT18X18D against the budget's 146, so that entry no longer
holds.
