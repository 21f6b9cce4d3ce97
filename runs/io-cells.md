# L1A, BCR and readout in their I/O cells

L1A and BCR were taken by a fabric flop on the rising edge of the bunch clock, whose
budget left a hold margin of -2.1 ns, and the readout strobe was the bunch clock through
a LUT with no measured skew to the data. Both now sit in the I/O cells of their pins:
L1A and BCR in the input register on the falling edge (`rtl/top/trigger_capture.v`), and
`ro_d`, `ro_dav` and `ro_strobe` in one ODDRX1F each on the rising edge
(`rtl/top/readout_launch.v`). `flow/check_io_cells.py` reads a routed design and its SDF
and fails unless each of the 24 pins has its register in the I/O logic at its own pad, in
the expected mode and clock edge, with the clock from one source. It also checks the
half cycle from the L1A and BCR registers to their retiming flops, and prints the clock
arrival of every launch cell.

```
flow/iofreeze/run.sh                                   # seed 1, writes io_cells.txt
SEED=2 OUT=build/pins/seed2 flow/iofreeze/run.sh       # and seeds 3 and 4
python3 flow/check_io_cells.py --routed <routed.json> --sdf <sdf>
```

The I/O-only top level (`flow/iofreeze/tau_top_io.v`) uses the same two modules, so its
run shows where nextpnr-ecp5 0.11.1 puts them. Two nextpnr limits were met on the way:
an I/O register with `CEMUX "1"` aborts the packer (`dict::at`), and so does a TRELLIS_FF
whose `M` input is connected, even left open with `.M()` in a submodule (a segmentation
fault in the full I/O run). The capture registers therefore keep `CEMUX "CE"` with CE
tied high and leave `M` out of the instance.

## Result

All four seeds pass. Seed 1:

```
L1A and BCR capture (clock clk_b)
  l1a  l1a$tr_io$IOL          at X63/Y0/SIOLOGICA, pad to register 50 to 50 ps, clock arrival 0 to 0 ps, 1 retiming flop(s), half-cycle slack 9801 ps
  bcr  bcr$tr_io$IOL          at X63/Y0/SIOLOGICB, pad to register 50 to 50 ps, clock arrival 0 to 0 ps, 1 retiming flop(s), half-cycle slack 9696 ps
Readout launch (clock clk_b)
  ro_d[0]    X101/Y0/SIOLOGICA          IDDRX1_ODDRX1  clock arrival 0 to 0 ps, 3 wires from the root
  ...
  ro_strobe  X98/Y0/SIOLOGICA           IDDRX1_ODDRX1  clock arrival 0 to 0 ps, 3 wires from the root
  worst launch clock skew in the SDF: 0 ps over 22 cells
  (nextpnr-ecp5 writes every load of a global clock net with no delay)
  clock route: JCLK_SIOLOGIC <- JCLK0 <- G_HPBX0300
PASS: L1A and BCR captured in their I/O cells on the falling edge, readout launched from 22 matched I/O cells
```

| Figure | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Half-cycle slack, L1A register to retiming flop (ps) | 9,801 | 9,273 | 9,765 | 9,644 |
| Half-cycle slack, BCR register to retiming flop (ps) | 9,696 | 9,521 | 9,442 | 9,797 |
| Launch clock skew over 22 cells in the SDF (ps) | 0 | 0 | 0 | 0 |
| `clk_b` in the I/O-only design (MHz, target 40) | 190.2 | 187.9 | 207.9 | 197.3 |

Every seed also passes `check_io.py` (every I/O cell on its planned pin, every clock met),
and the bitstream packs.

## Full design

The whole design synthesizes within its budget (`make synth-check`: 55,163 LUT sites,
146 MULT18X18D, 95 DP16KD, 31,836 flip-flops) and packs for the device
(`make device-pack`: 56,720 LUTs, 69.8%). The packer attaches all 24 new cells to their
pads, as in the I/O-only run:

```
Info: IOLOGIC component u_trigger.l1a_register connected to PIO Bel X63/Y0/PIOA
Info: IOLOGIC component u_trigger.bcr_register connected to PIO Bel X63/Y0/PIOB
Info: IOLOGIC component u_readout_launch.strobe_launch connected to PIO Bel X98/Y0/PIOA
Info: IOLOGIC component u_readout_launch.available_launch connected to PIO Bel X98/Y0/PIOB
```

The top-level testbench's short set passes with the same counts as before the change
(1,269, 777, 173, 330, 649, 357 and 814 checks in its seven runs, none failed), with the
trigger pulses now launched 3 ns after a rising edge and the readout captured on the
strobe's rising edge as before. The four-state run (`make -C sim/tb fourstate`) shows no
unknown control output, 127,152 samples and four read-out events as before. The full
design was not placed and routed here, and the netlist smoke test was not run.

## Before the change

The same check on the I/O-only top level of the previous commit, routed with seed 1 and
the same command, fails on all 24 pins:

```
FAIL: l1a: no I/O register on its pad, the pin is read by fabric
FAIL: bcr: no I/O register on its pad, the pin is read by fabric
FAIL: ro_d[0]: no I/O register on its pad, the pin is driven from fabric
...
FAIL: ro_strobe: no I/O register on its pad, the pin is driven from fabric
```

A small test design with the registers in place but captured on the rising edge and with
the data in output registers beside an ODDRX1F strobe fails on the edge, the mixed modes
and the clock routes (the A and B pins were then still told apart, since fixed).

## What this does not show

The SDF gives every load of the global clock 0 ps, so the 0 ps launch skew is a property
of nextpnr's model, not a measurement, and the budget in `doc/timing.rst` carries an
assumed 0.3 ns for the spread along the top edge. The routing trace ends at the
horizontal clock branch of each column, since the global router's wires above it carry
no pip in `routed.json`. nextpnr's I/O logic figures (500 ps clock-to-out of the input
register, 100 ps setup, 50 ps from the buffer) are fixed placeholders of its timing model.
The ODDRX1F's latency in silicon is taken from the cell model (no cycle added). The check
has not yet run on a full routed design; `make pnr-check` and `make pnr-report` now call it.
