# Long run at rate, first run

We ran the whole board in Verilator on one long case at the stated accept rate, on the
RTL of commit e714a87 (the testbench of this branch), with `make -C sim/tb rate`. The case
is written by `model/gen_vectors.py --rate` into the build folder: 211,794 crossings of
taus, jets, noise (1 count) and pile-up (four soft deposits a crossing) on preset 1, 520
accepts at random with a mean spacing of 400 crossings (396 in this draw, so 101 kHz),
five slices at offset 2, and after the first 260 accepts a burst of 48 accepts on
consecutive crossings, three times the queue depth, followed by a quiet stretch of 5,280
crossings. The links drift by 2 ps/us over +-120 ps and carry 30 ps of jitter, as in every
scenario. The host reads RO_STAT about once a microsecond for the whole run.

```
  rate seed 1: latency 19 crossings from the earliest link, 18 from the latest
FAIL rate seed 1: 32 header-only events carry crossing number 0 instead of the accepted crossing's
  rate seed 1: 568 events, 32 header-only in the burst of 48 accepts
  rate seed 1: readout busy 25.9% of 206033 crossings outside the burst (RO_STAT busy in 29.3% of 3553 reads), specification 26%
  rate seed 1: largest accept queue level read 16
  rate seed 1: 5072329 evaluations, 7928.1 us simulated
211930 passed, 1 failed
run time 199.84 s, 229004 kB
```

| Check | Result |
|---|---|
| Output frames, every crossing of the case against the model | 211,794 bit-exact, no framing error |
| Events outside the burst | 520 of 520 bit-exact, none lost, none header-only |
| Burst of 48 | the first 16 full and bit-exact, then 32 header-only events with flag 8, in accept order with consecutive accept numbers |
| Counters | ACCEPTS 568, EVENTS 568, HEADER_ONLY 32 |
| Readout busy outside the burst | 25.9% of 206,033 crossings from `ro_dav`, against the specification's 26% (103 / 400) |
| RO_STAT busy bit | set in 29.3% of 3,553 reads (reported only) |
| Latency | 19 crossings, as in the short set |

The one failure is the `bcn` field of the header-only events. `doc/formats.rst` gives
every event the accepted crossing's `bcn` in header 0, but the readout keeps only a count
of the accepts that find the queue full (`readout_event.v`), so their events say 0. Either
the design keeps the crossing numbers of those accepts, or the specification says that a
header-only event with flag 8 carries 0; until one of them changes, the run stays failed.

The busy bit of RO_STAT is set 3.4 points more often than `ro_dav`. The specification does
not say which interval the bit covers, so it is not judged. The queue was read at level 16
during the burst, so the burst did reach the full queue.

The run's checks were seen to fail on bad inputs: the busy-fraction check fails on the
`readout_five` case (50.0% over 38 crossings), and with `burst_first` moved from 260 to 270
in a copy of the case, 10 header-only events fall among the first 16 of the burst and that
check fails.

The same run on the RTL of commit 20f8794, which adds the ARRIVAL_LAG register and the
preset table, gave the same figures and the same single failure (211,930 passed, 1 failed).

Not checked: the readout serializer's timing at the pins (the testbench samples `ro_d` at
the strobe edge), and rates above 100 kHz.

## Rerun after the specification's reading

The event format now says that a header-only event for an accept that found the accept
queue full carries `bcn` 0, as the readout always did (`doc/formats.rst`, Readout event),
and the run reports those events instead of failing on them. On commit 1e3fb0d, with the
arrival register, the preset table and the I/O-cell ports merged, the same case gave:

```
  rate seed 1: 568 events, 32 header-only in the burst of 48 accepts, 32 of them without a crossing number
211930 passed, 0 failed
run time 191.57 s, 229216 kB
```
