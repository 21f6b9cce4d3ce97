# Arrival lag against cable length

We checked the relation `L = RING_OFFSET + ARRIVAL_LAG - 2` (`doc/design.rst`) on the
top-level testbench before its `lag` scenario existed. The runs used the case `tau`, seed
1, on the RTL of commit 20f8794, with a testbench changed for the runs only and not kept:
every link's cable was lengthened by a whole number of crossings, ARRIVAL_LAG was written
just before the second spy recording of timing-in, and after that recording SPY_BCN was
read and compared with the crossing that the links' count in spy entry 200 belonged to.

The testbench's calibration marker gives the tag shift, the crossings by which the board's
`bcn` in the output frames runs ahead of the crossings that the links sent. A correct lag
gives 0.

| Cable added | ARRIVAL_LAG | Tag shift | SPY_BCN less the links' crossing | Latency | Checks |
|---|---|---|---|---|---|
| 0 | 1 (reset) | 1 | 1 | 19 | 173 passed, 0 failed |
| 0 | 2 | 0 | 0 | 19 | 173 passed, 0 failed |
| 2 crossings | 1 (reset) | 3 | 3 | 19 | 173 passed, 0 failed |
| 2 crossings | 3 | 1 | 1 | 19 | 173 passed, 0 failed |

Two more crossings of cable move the board's numbers by two, one register step moves them
back by one, the pin-to-pin latency does not move, and SPY_BCN agrees with the output
frames in every run. On the testbench's own cabling the right value is 2, so the reset
value 1 numbers the data one crossing late until timing-in has run. For the two runs
with cable added, the crossing count of entry 200 had to be matched to its 255-crossing
period by hand, because the runs' window for it was too narrow.

Not checked here: lags beyond three crossings, the whole timing-in of
`doc/interface.rst` driven by the host from the spy memory, and the readout against the
true crossing (the testbench places its accepts by the calibrated tag shift, so the readout
checks pass at any lag).
