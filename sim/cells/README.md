# Cell models

Behavioural models of the ECP5 cells that yosys leaves as black boxes, with the port names of
its `cells_bb.v`. The cells that yosys models itself (LUT4, TRELLIS_FF, CCU2C, DP16KD,
TRELLIS_DPR16X4 and the rest) come from `$(yosys-config --datdir)/ecp5/cells_sim.v`, read
where it lies. Add `cells.f` to a simulation for these models. When `cells_sim.v` is read
together with `cells_ff.vh` and `cells_io.vh`, define `NO_INCLUDES` so that those two are read
once.

| Cell | What the model does |
|---|---|
| MULT18X18D | P = A x B (36 bits) with SIGNEDA and SIGNEDB, optional input, pipeline and output registers on any CLK, CE and RST, synchronous or asynchronous reset. No cascade, bypass or C path. |
| DELAYF | Tap counter 0 to 127, one step per falling edge of MOVE (DIRECTION low adds delay), DEL_VALUE on LOADN low, CFLAG at either end. 25 ps per tap, as a transport delay. |
| IDDRX2F | D sampled on both ECLK edges, four bits per SCLK, Q0 the oldest. Each rising edge of ALIGNWD moves the word one bit later. Word phase after RST as below. |
| ODDRX2F | D0 to D3 taken on SCLK, D0 sent first, one bit per ECLK edge. Word phase after RST as below. |
| ODDRX1F | D0 and D1 taken on the rising SCLK edge, D0 out while SCLK is high and D1 while it is low, so no cycle is added to a plain output register (the silicon's latency is not documented here). RST clears both. |
| ECLKSYNCB | STOP stops and restarts the clock glitchlessly, two falling edges after it changes, so the output stops and starts while low. |
| ECLKBRIDGECS | Multiplexer on SEL. |
| CLKDIVF | DIV "2.0" only. RST holds the output low, and the first rising edge after RST comes on the first or second CLKI edge. ALIGNWD holds the output one more CLKI cycle. |
| EHXPLLL | Locks after 16 steady reference periods. Frequencies from CLKI_DIV, CLKFB_DIV and the output dividers, static phases from CPHASE and FPHASE (CPHASE = DIV - 1 is no shift), feedback edge on the CLKI edge. LOCK falls and the outputs stop on RST, a lost reference or a period out of 0.1 %. No dynamic phase, no standby. |
| DCSC | SEL0 alone selects CLK0, SEL1 alone CLK1. MODESEL low: glitchless switch (POS holds the output high between, NEG low), which never completes away from a stopped clock. MODESEL high: plain multiplexer. |
| DCCA | CE taken while CLKI is low. |
| DP16KD | 1,024 rows of 18 bits loaded from INITVAL (16 rows per INITVAL, each in a 20-bit slot). Widths 18 (byte enables on AD[1:0]), 9, 4, 2 and 1, where the narrow widths skip the parity bits 8 and 17. NORMAL, WRITETHROUGH and READBEFOREWRITE, NOREG and OUTREG, SYNC or ASYNC reset of the outputs, CSDECODE, inverted clocks. Any other setting stops the simulation. |

## Gearing start

Each gearing cell holds its own divide-by-two word strobe, cleared by RST. The models start
it in one of two word phases:

| Release of RST | Word phase |
|---|---|
| while ECLK is stopped (ECLKSYNCB STOP high, or no clock yet) | documented: the word is handed over on the ECLK edges that raise the SCLK of the CLKDIVF released with it |
| while ECLK runs | either phase. In the shifted one an IDDRX2F word holds the bits from one ECLK cycle (two bits) earlier, and an ODDRX2F sends every word two bits earlier |

The safe order per edge clock is therefore: STOP high, release the CLKDIVF and gearing
resets, STOP low. The CLKDIVF start edge stays undecided in this order as well (table above),
and the gearing follows whichever edge the divider takes. A model decides on the first ECLK
rising edge after the release: the clock counts as stopped when the low time before that edge
is more than twice the last high time and the release came inside it. The phase of a running
release is drawn once per release, by the harness (`--gearing-start`) in the cycle-based
testbench, otherwise by `+GEARING_PHASE=0` or `1`, or by `$random` from `+GEARING_SEED`
(default 1, one sequence per instance, so that a run repeats). The self-test `gearing` runs the
whole sequence through ECLKSYNCB, CLKDIVF and both gearings and checks that ECLKO never
gives a short pulse, that six stopped releases all reach the documented phase from either
divider start, and that twelve running releases reach both phases.

Sources and assumptions. The edge clock, its ECLKSYNC and the CLKDIV are described in the
Lattice technical note *ECP5 and ECP5-5G High-Speed I/O Interface*, section "High-Speed I/O
Interface Building Blocks" ("Edge Clocks"). The Lattice *OpenLDI/FPD-LINK/LVDS Receiver
Interface IP User Guide*, sections "ECLKSYNC", "CLKDIV" and "BW ALIGN Module", states that
the gearing takes its ECLK only through ECLKSYNC and that word alignment starts once the
interface's synchronization module reports ready. Only these passages were read. That the
synchronization module is the stop, release, restart order above, that a gearing released
on a running clock may start in either phase, and that the two phases differ by exactly
one ECLK cycle are assumptions of the model, not figures from a data sheet.

DP16KD is not in `cells.f`. The RTL infers its block RAMs, so only a simulation of the
synthesized netlist needs the model, and there it must be read ahead of the empty DP16KD of
`cells_sim.v` (`sim/tb`'s `netlist` target does this).

Control inputs left open count as low in every simulator, as they do in Verilator, so tie
CE inputs high where a register is used.

The models run in two forms. By default they are timed: the PLL makes its own clocks and
DELAYF delays its input, for Icarus and for Verilator with `--timing`. With
`ECP5_CELLS_DPI` defined they take part in the cycle-based testbench of `sim/tb`: the PLL's
outputs and LOCK are driven through `ecp5_pll_drive`, DELAYF passes A straight to Z and
reports its tap count (the testbench applies the delay to the pin samples), CLKDIVF asks for
its start edge at every reset, IDDRX2F and ODDRX2F ask for their word phase after a release
on a running clock, and ODDRX2F reports its edges.

`make -C sim/cells test` runs one self-test per model under Icarus and under Verilator, and
`make -C sim/cells mutants` checks that each self-test fails on a broken copy of its model.
