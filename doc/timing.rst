External timing budgets
=======================

nextpnr-ecp5 ignores input and output delay constraints, so the place and route runs
say nothing about the board's pins. This page is the only statement of the external
timing. It gives one budget per interface, with the clock or strobe it is timed
against, every term that eats into the window and the margin left at the end.

A figure without a mark comes from the RTL or from another page or run record of this
repository. Every other figure is marked "(assumed)" and its basis is given in one
clause. No routed design of the whole board exists yet, so every routed delay between
a pin and a flop below is assumed as well. The figures were worked by hand from the
sources named, and none of them was measured on a board.

Input links
-----------

The 36 input pairs are system-synchronous. The sender and the link PLL run from the
same bunch clock, but the cable delay and the PLL phase are unknown, so every receiver
trains its own DELAYF tap and word alignment and then tracks the drift with probes.
Static terms (cable delay, clock skew between the crates, the PLL's static phase
error) therefore drop out of the eye budget, because training runs again at the end of
every resume. What remains is the eye seen at the IDDRX2F sampling flop, measured in
taps, against what the training and tracking logic needs.

=================================================  ==========  ======================================
Term                                               ps          Basis
=================================================  ==========  ======================================
Unit interval at 480 Mb/s                          2,083       25 ns / 12
Sender jitter, peak to peak                        -200        (assumed) serializer with a PLL bit
                                                               clock
Intersymbol interference of the cable              -400        (assumed) 11 m of shielded pair, as
                                                               cited below
Crosstalk in cable, connector and through-pins     -100        (assumed) no layout yet
Bunch-clock jitter between sender and link PLL     -100        (assumed) the part above the PLL
                                                               bandwidth
Link PLL and edge-clock jitter                     -100        (assumed) no data sheet figure used
Sampling aperture, setup plus hold                 -300        (assumed) the vendor's 690 ps window
                                                               for aligned X2 receive at 800 Mb/s
                                                               includes
                                                               clock-path spread that training
                                                               removes
Cable delay, clock skew, PLL static phase error    0           removed by training after every lock
Eye at the sampling flop                           883         35 taps of 25 ps
=================================================  ==========  ======================================

The cable length is the one given for the input links in *The Digital Algorithm
Processors for the ATLAS Level-1 Calorimeter Trigger* (section "Input data links").
The tap step is taken as 25 ps (assumed), the nominal that the receiver's ``UI_TAPS``
of 83 and the DELAYF cell model use, with a spread of 20% either way (assumed),
because the delay line is not compensated for process, voltage and temperature.

The tracking works as follows. A sweep of all 128 taps finds the longest clean run,
the receiver is set to its centre, and the half eye ``h`` is kept for it (half the run,
and for a run open at an end of the line the distance from the centre to the nearer of
its closed edge and that line end). The live
sample then stays at the centre. An edge of the eye can only be found by sampling on
it, and frames sampled there can carry two bit errors that parity does not see, so a
receiver writes every frame invalid from the crossing in which its line leaves the
centre until four crossings after it is back. Frames are therefore only passed from
the centre, and the rule that keeps them free of undetected errors is that the centre
must be at least the jitter allowance away from both edges at all times.

The edges are found by measurements, which the controller makes only when they are
due. After a receiver's last fix (its training, or a measurement that met an edge) the
eye may have drifted at the followed rate, one tap per ``DRIFT_TICK`` crossings, and
the measurement is due when that drift could have used up all but ``MEASURE_MARGIN``
(8 taps) of the half eye, so after ``h - 8`` ticks. A measurement moves out on one side,
alternating between visits unless the line has no room on that side, by up to
``h + 8`` taps. It stops at the first frame with a parity or framing error and puts the
centre ``h`` taps back from the tap it has reached, which is a new fix. If it reaches
``h + 8`` without an error, the eye has moved away from that side, the centre goes
``h`` taps back (8 taps towards that side) and the receiver is measured again, on the
other side, at its next visit. That holds for an eye that training found closed on both
sides, and for a short run open at a line end.

A run open at a line end only shows one edge. If it is no longer than ``HALF_EYE`` (36
taps), the centre goes to its middle, as for a closed run, and ``h`` is the distance
from the centre to the closed edge, about half the run. For example, the drift harness
trained a 35-tap eye whose run ended at tap 33 with tap 0 clean, and the receiver got
its centre at tap 17 and ``h`` = 16, so its first measurement falls due after 8 ticks,
while the closed edge needs about 17 ticks to reach the centre. A longer open run puts
the centre ``HALF_EYE`` from its closed edge, and ``h`` is then the smaller of 36 and
the centre's distance to the line end, because the eye is only known to reach that far.
There a measurement without an error is a fix that raises ``h`` to ``h + 8`` (at most
52), so that a wide eye is not measured at every visit. For example, a 79-tap eye
(``h`` = 39) is measured every 6.2 ms, and a measurement that meets the edge 30 taps
out moves the centre 9 taps back towards the other side. The same raise on a short
open run would be wrong at the budgeted eye: a measurement at the due time that goes
out in the direction of the drift finds the edge ``h - 8`` taps further out, beyond its
reach, and each raise of ``h`` would put the next measurement later still.

The figures below follow from ``link_sweep`` and the 35-tap eye above (``h`` = 17).

================================================  ============  ===========================
Figure                                            Value         Margin
================================================  ============  ===========================
Delay line                                        128 taps,     covers 1.5 UI, so a wrap
                                                  3,200 ps      of 83 taps always fits
Smallest eye that training accepts (``MIN_RUN``)  8 taps        27 taps
Fastest drift followed (``DRIFT_TICK`` of 8,000   0.125 ps/us   1.25 times the drift below
crossings per tap)
Drift of cable and clocks                         0.1 ps/us     (assumed) temperature
                                                                changes over minutes
Interval between measurements, ``h - 8`` ticks    1.8 ms        6.2 ms for a 79-tap eye
Centre to the nearer edge when a measurement is   8 taps        less the jitter and a
due, at the followed drift                        (200 ps)      visit's delay (below 1 tap)
Frames written invalid per measurement            about 40      0.06% of the frames
================================================  ============  ===========================

The receiver drift test uses the followed rate of 0.125 ps/us. It drifts every link
over the whole line (3.2 ns) and back in both directions and counts the frames that
reach the ring changed without being flagged, which must be zero.

We ran the receiver testbench with this drift scaled 64 times, at 8 ps/us with
``DRIFT_TICK`` at 125, over 3.3 ns and back in both directions, with 12 and 30 ps rms
jitter (79-tap eyes). No frame reached the ring changed without a flag, 17 to 20
measurements were made and 8 to 11 of them met an edge, and the smallest distance from
a passed sample to a bit edge was at least 150 ps. At twice that rate the centre reached the
edge, and 19 and 30 frames passed changed with good parity before the link was lost.
At the followed rate itself (53 ms per run, both directions) none passed either, the
smallest distance was 148 ps, and 0.07% of the frames were written invalid, wraps
included.

Drift faster than 0.125 ps/us can bring an edge onto the centre before the measurement
is due. Frames passed from the centre then carry errors: single errors are flagged by
parity and counted, frames with two errors can pass, and four framing errors in a row
lose the link, which then retrains with its frames invalid. A faster drift of small
extent does no harm as long as its total since the last fix stays inside ``h - 8``
taps. The top-level testbench drives 2 ps/us over +-120 ps (under 5 taps), and its
79-tap eyes are not measured within its runs.

Two things are not covered by a positive margin.

- A wrap moves the line by 83 taps. At a tap step of 20 or 30 ps that is 423 ps short of
  or 407 ps beyond one bit time, against a half eye of 442 ps. From a centred sample a
  wrap at the ends of the tap spread lands 19 to 35 ps inside the edge, and from a
  sample that had already drifted towards that side it lands outside the eye. Such a
  landing fails the alignment check after the wrap, and the link is then lost and
  retrains, with no frames written meanwhile. Only the nominal tap step has been
  simulated.
- An eye of 16 taps or less is measured at every visit, and below about 12 taps the
  jitter allowance leaves no margin at the centre. The eye figures above are
  assumptions and must be confirmed on the first board before the tracking settings
  are trusted.

Measurements in a crossing window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the crossing window set (``interface.rst``, the default), each side measures one
receiver per orbit in a fixed order, whether it is due or not. The turn passes to the
next receiver only after its own receiver was measured, or was found out of tracking
(its training is a fix). A window without a measurement of the turn's receiver, taken
by a wrap, by a start that no longer fits or by the controller training another
receiver, goes to the same receiver again. Every receiver is then measured once every
``18 + k`` orbits, where ``k`` is the number of windows of its round that went without a
measurement. One orbit is 3,564 x 25 ns = 89.1 us, in which the followed drift of
0.125 ps/us moves the eye by 11.1 ps, 0.45 taps of 25 ps.

At ``k`` = 0 the interval is 1.604 ms and the drift 8.0 taps. For the 35-tap eye above
(``h`` = 17) the edge on the measured side is then at most 25 taps out, which is the
measurement's reach of ``h + 8``, and the centre keeps 17 - 8 = 9 taps to the nearer
edge less its centring error. A fix leaves the centre up to about 5 taps off the middle
of the eye, because it is set back from the tap at which errors are acted on, not from
the edge (this follows from the smallest margins of the drift harness below), so about
4 taps remain. Each window of the round lost takes 0.45 taps more.

Wraps are the main cause of lost windows. A receiver wraps once every 83 taps of drift,
about 186 orbits, so a side makes 18 wraps in that time, on average 1.7 in a round of
18 orbits. Receivers with taps close together wrap in the same round, though, and the
drift harness saw rounds of up to 23 orbits (10.2 taps), and a smallest margin from a
tracking sample to the eye edge of 43 ps (1.7 taps) over its whole run. A retrain takes the
controller for a sweep (1,536 crossings) and the seek and slip after it, which is one
window, and more if several receivers retrain one after another. Taking the centring
error as 6 taps, the margin is used up at 17 - 6 = 11 taps of drift, 25 orbits, so a receiver
is covered as long as at most 7 of the windows in its round are lost. A round in which
more of a side's receivers wrap or retrain is not covered, which needs most of them
within 3 taps of each other modulo one bit time (83 taps).

================================================  ============  ===========================
Figure                                            Value         Margin
================================================  ============  ===========================
Interval between measurements of one receiver     1.604 ms      18 orbits, plus one per
                                                                window lost in the round
Drift in that interval at 0.125 ps/us             200 ps,       against a reach of
                                                  8 taps        ``h + 8``
Centre to the nearer edge before a measurement    9 taps        less the centring error
(35-tap eye, no window lost)                                    of up to 6 taps
Drift per window lost                             0.45 taps     up to 7 lost windows in a
                                                                round
Frames written invalid per measurement            46 to 48      all inside the window
                                                  (``h`` = 17)
Longest measurement in the default window         ``h`` = 52    118 of 119 crossings
Wrap                                              103 to 104    fits from the window's
                                                  frames        first 14 crossings
================================================  ============  ===========================

``tb_link_window`` runs one side in window mode with eyes of 72 to 82 taps and orbits
shortened to 291 crossings. Every one of 36 windows measured or wrapped one receiver,
the turns went in order, and the window after link 17's wrap went to link 17 again.
The 3,128 frames written invalid took places 0 to 102 of their windows, and none fell
outside them. A checker that counted with an arrival lag one crossing too long found 25
frames outside, at the start of the windows, because the controller starts a turn in
the window's first crossing. On the controller before the turn was kept, the check of
the window after a wrap fails.

The side drift harness (``sim/drift``, both sides, the 35-tap eye, 3.2 ns and back at
0.125 ps/us) passes seeds 1 to 3 with the default window and with WINDOW_LEN 0, with
no frame passed changed and no loss of alignment (``runs/link-drift.md``).

Crossing assignment
~~~~~~~~~~~~~~~~~~~

The frame's crossing follows from its start bit position and the per-link boundary,
which the host sets away from the measured arrival. The guard flag rises when the start
bit comes within 2 bit times of the boundary on either side, so a boundary set opposite
the arrival leaves at least 4 bit times (8.3 ns) of movement before the flag.
After timing-in the arrival moves only by the PLL static phase error at each relock,
0.2 ns either way (assumed, no data sheet figure used), and by slow cable drift, under
0.5 ns (assumed). The margin to the guard band is therefore at least 7.6 ns. A relock
that moves the link PLL further is caught by the relock check of ``design.rst`` only
when it moves the bunch-clock edge by a whole step of 4.17 ns, and one below 8.3 ns can
pass it. The top-level scenario ``relock-fixed`` keeps each PLL's error within 0.2 ns
across relocks, and ``relock`` moves it by up to 23 ns at a relock, after which the
board relocks until the check passes. Both pass.

Output pairs
------------

The four output pairs leave on ODDRX2F cells clocked by the right edge clock. The
receiving board is taken to train its own delay per pair, as ours does (assumed, the
merger is not part of this repository). Pair-to-pair skew then drops out, and the
budget is the eye at the far end.

=================================================  ==========  ======================================
Term                                               ps          Basis
=================================================  ==========  ======================================
Unit interval at 480 Mb/s                          2,083       25 ns / 12
Link PLL and edge-clock jitter, with the bridge    -100        (assumed) as for the inputs
to the right side
ODDRX2F and LVDS driver jitter and duty-cycle      -100        (assumed) no data sheet figure used
distortion
Intersymbol interference of the cable              -400        (assumed) the same 11 m cable as the
                                                               inputs
Crosstalk                                          -100        (assumed) as for the inputs
Bunch-clock jitter between this board and the      -100        (assumed) as for the inputs
receiver
Receiver sampling aperture                         -300        (assumed) a receiver like ours
Eye at the receiver's sampling flop                883         42% of the unit interval
=================================================  ==========  ======================================

A receiver with one fixed sampling phase for all four pairs would also lose the
pair-to-pair skew of the board, the cable and our four output paths. None of these
is known, so that case has no budget.

The receiving board aligns boards by fixed delays, so it also needs the phase of our
frame against the bunch clock to stay the same from one relock to the next.

=================================================  ============  ====================================
Term                                               ns            Basis
=================================================  ============  ====================================
Start bit leaves the serializer after the link     16.7          link cycle 2 in ``out_tx``, with the
PLL's crossing edge                                              cell model's gearing latency
Bunch-clock pad to the reference switch and on to  4.3 to 5.1    ``runs/iofreeze.md``, four seeds
the link PLL
Reference switch LUT                               0.4           (assumed) not in nextpnr's figure
Edge-clock insertion and ODDRX2F to pin            1.5           (assumed) not reported by nextpnr
Start bit at our pin after the bunch-clock edge    22.9 to 23.7
at our pin
Change between relocks                             +-0.2         (assumed) PLL static phase error,
                                                                 unless CLKOP comes up a VCO period
                                                                 off CLKOS (``clocks.rst``, Relock check)
Change between bitstreams                          up to 0.8     spread of the reference route over
                                                                 four seeds
=================================================  ============  ====================================

The link PLL feeds back its own 40 MHz output inside the PLL, so it compensates none of
the reference route. The divider phase is fixed by the sequencer after every lock, so it
adds no step. The start bit leaves 1.3 to 2.1 ns before the next bunch-clock edge at our
pin, and the receiving board must set its crossing boundary away from that point after
adding the cable delay. A new bitstream can move the phase by up to 0.8 ns, so the
receiving board must time in again after every firmware change. The real gearing latency
of the ODDRX2F may differ from the cell model by whole edge-clock periods, which would
move this figure by 2.1 ns steps, and nothing checks it yet.

Bunch clock, L1A and BCR
------------------------

The bunch clock enters on the PCLK pin A12 and reaches its DCCA in 0.25 ns on every
seed (``runs/iofreeze.md``). The board assumes of it a duty cycle of 45 to 55%
(assumed, the L1A and BCR capture and the readout strobe use the falling edge). A gap longer than the clock
monitor's ``LOSS_TIME`` (500 ns at reset) counts as a clock loss.

L1A and BCR are sampled by the input register of their own I/O cells
(``trigger_capture``) on the falling edge of the bunch clock, and the bunch domain takes
them on the next rising edge. The sender is taken to launch them on its own rising edge
of the same clock (assumed, the trigger timing receiver is not specified in this
repository), so the falling edge sits in the middle of its data and the crossing in
which an accept counts is the same as with a rising-edge capture. The routed I/O-only
run confirms that each register sits in the I/O logic at its pad, fed straight from the
input buffer and clocked by ``clk_b`` with the clock inverted in the cell
(``runs/io-cells.md``). The times below run from the sender's rising edge.

=================================================  ======  ======  =================================
Term                                               Setup   Hold    Basis
                                                   ns      ns
=================================================  ======  ======  =================================
Falling edge after the launching edge, at 45 to    11.25   -13.75  duty cycle (assumed) above
55% duty
Next launch, one period later                              +25.0
Sender clock-to-out, maximum and minimum           -6.0    +1.0    (assumed) no sender figure
Clock-to-data skew on the backplane and board      -1.0    -1.0    (assumed) no layout yet
Input buffer to the I/O register, maximum and      -1.0    +0.5    (assumed) LVCMOS33 buffer, no
minimum                                                            data sheet figure used; no
                                                                   general routing (routed run)
Clock insertion, pin to the I/O register, minimum  +1.0    -2.5    0.25 ns to the DCCA, the rest
and maximum                                                        (assumed) global network
I/O register setup and hold                        -0.2    -0.1    (assumed)
Margin                                             4.05    9.15
=================================================  ======  ======  =================================

Both margins are positive, and hold no longer depends on how long the sender keeps its
lines. Two other ways were weighed. A rising-edge capture in the I/O register with a
DELAYG in its ``SCLK_ZEROHOLD`` mode is placed by nextpnr (59 taps on the top edge), but
the mode only brings the register's hold at the pin to about zero, and with the sender's
minimum clock-to-out of 1.0 ns against 1.0 ns of board skew the hold margin would be 0.
A falling-edge capture in a fabric flop would leave the general-routing figures of 3.0 ns
and 0.5 ns in the budget.

The path from the I/O register to its retiming flop is half a cycle long. nextpnr takes
the register's clock as rising in its timing model, so ``flow/check_io_cells.py`` checks
this path itself against the shortest low time of 11.25 ns, from the register's
clock-to-out and the routed delay in the SDF. The I/O-only runs of seeds 1 to 4 leave
at least 9.2 ns.

Readout port
------------

The readout sends one 20-bit frame and the data-available flag per bunch-clock cycle to
a serializer, as in *The Digital Algorithm Processors for the ATLAS Level-1 Calorimeter
Trigger* (section "Readout"). ``ro_d``, ``ro_dav`` and ``ro_strobe`` each leave from an
ODDRX1F in the I/O cell of their own pin (``readout_launch``), all on the rising edge of
``clk_b``. A data cell carries the same value in both halves of the cycle. The strobe
cell carries 0 in the first half and 1 in the second, so the strobe rises on the falling
edge of the bunch clock, in the middle of every frame. The serializer is taken to sample
on the rising edge of the strobe (assumed). The pins are LVCMOS33 at 8 mA in bank 1.

Data and strobe therefore share every part of their path from the clock pin: the global
network, the same cell in the same mode and the same output buffer. What is left is the
spread of the clock between the 22 cells and the mismatch of the cells and buffers.
``flow/check_io_cells.py`` reads the clock arrival at each of the 22 cells from the SDF.
On the I/O-only run it is 0 ps at every cell, because nextpnr-ecp5 gives every load of a
global clock net no delay, so the spread along the top edge stays an assumed term. The
routing shows each cell reached in the same way, through three wires from the horizontal
clock branch of its own column (``G_HPBX`` to ``JCLK0`` to the cell's clock pin), on
columns 98 to 121 of the top edge.

=================================================  ======  ======  =================================
Term                                               Setup   Hold    Basis
                                                   ns      ns
=================================================  ======  ======  =================================
Half period to the strobe edge, at 45 to 55% duty  11.25   -13.75  duty cycle (assumed) above
Next data change, one period later                         +25.0
Clock arrival, strobe cell against data cells      0.0     0.0     SDF of the routed run, worst of
                                                                   22 cells
Clock spread along the top edge, not in the SDF    -0.3    -0.3    (assumed) 24 columns of one
                                                                   clock branch
Cell and output buffer, strobe against data        -0.3    -0.3    (assumed) same cell, mode and
                                                                   drive, no data sheet figure used
Board skew, strobe to data                         -0.5    -0.5    (assumed) no layout yet
Serializer setup and hold                          -2.0    -1.0    (assumed) no part chosen
Margin                                             8.15    9.15
=================================================  ======  ======  =================================

Both margins are positive, and larger than before because the strobe no longer passes a
LUT and general routing that the data do not. The launch cells add one bunch-clock cycle
between the event builder and the pins, so every frame leaves one cycle later than it did
from the fabric flops. The strobe stops with the bunch clock, so the serializer loses
its reference during a clock loss. This is expected, since the readout stops then.

VME bus
-------

The reduced bus has DS0*, WRITE*, A23 to A1, D15 to D0, DTACK* and SYSRESET* only
(*One Size Fits All: Multiple Uses of Common Modules in the ATLAS Level-1 Calorimeter
Trigger*, section IV). It is asynchronous, and ``vme_slave`` samples it in the
oscillator domain at 40 MHz. DS0* and SYSRESET* pass two synchronizer flops, which gives
a full 25 ns cycle for metastability to settle. Two more flops, which DS0* sets
directly, catch a high that falls between two edges. One is cleared by each edge at
which DS0* is low, and its sample tells the slave that DS0* has been high in the cycle
before. The other stays set to the end of the cycle and gates the pins (below). The
logic that ends a cycle takes DS0* from the first synchronizer flop, from the catcher's
sample and from one flop of its own, which leaves them the cycle less two LUT levels
(about 20 ns, assumed). It cannot wait for the second flop, because DS0* may fall again
for the next cycle by then. A catcher can itself go metastable when DS0* falls at an
edge, and its sample then has a whole cycle to settle. Address, WRITE* and write data
are sampled directly at the edge after DS0* has been seen low in two successive
cycles, provided it has not been high since. That edge comes at least three oscillator
cycles after DS0* falls at the pin. An access whose DS0* was high at that edge or in
the cycle before it goes no further than the slave, because the master may have moved
the lines by then. The DTACK* times and their limits are in
``interface.rst``. The master is taken to set address, WRITE* and write data no later
than it asserts DS0*, and to hold them until it has seen DTACK* (assumed, as on the
full VME bus, which the reduced bus follows). A master that gives up instead is taken
to hold them for 15 ns after it raises DS0* (assumed), because a rise that reaches the
flops only after the sampling edge does not stop the access.

=================================================  ======  ==================================
Term, address, WRITE* and write data               ns      Basis
=================================================  ======  ==================================
DS0* low at the pin to the sampling edge, minimum  75.0    three oscillator cycles
Skew between DS0* and the sampled lines            -10.0   (assumed) backplane and the
                                                           adapter card
Pin-to-flop route, sampled line slower than DS0*   -3.0    (assumed) general routing
Flop setup                                         -0.2    (assumed)
Setup margin                                       61.8
Sampling edge to DTACK* low, minimum               50.0    two cycles at least, the register
                                                           file answers two cycles later
Hold margin                                        50.0    the master holds until DTACK*
=================================================  ======  ==================================

=================================================  ======  ==================================
Term, a master that gives up                       ns      Basis
=================================================  ======  ==================================
Lines held after DS0* rises at the pin             15.0    (assumed) no master chosen
Skew between DS0* and the sampled lines            -10.0   (assumed) as above
Pin-to-flop route, DS0* slower than the line       -3.0    (assumed) general routing
Flop hold                                          0.0     (assumed)
Hold margin                                        2.0
=================================================  ======  ==================================

For a read the slave drives the data onto its side of the buffer two cycles before
DTACK*, switches the buffer on one cycle before, and keeps both until DS0* has been seen
high twice, however soon after DTACK* the master raises DS0*.

=================================================  ======  ==================================
Term, read data                                    ns      Basis
=================================================  ======  ==================================
Buffer switched on before DTACK* is driven low     25.0    ``ENABLE`` state of ``vme_slave``
Buffer enable time                                 -8.0    (assumed) a 3.3 V bus transceiver
Skew between the enable and DTACK* outputs         -3.0    (assumed) general routing
Data valid on the bus before DTACK* falls          14.0    the master needs 0 (assumed)
DS0* high at the pin to buffer off, minimum        75.0    three oscillator cycles, DTACK* held
Read hold margin                                   75.0    the master needs 0 (assumed)
DS0* low to DTACK* low, limit                      350     ``interface.rst``, no answer case
Master's bus timer, shortest setting               4,000   (assumed) no master chosen
Bus timer margin                                   3,650
=================================================  ======  ==================================

DS0* also reaches the DTACK* output enable, ``vme_buf_oe_n`` and the set input of the
flop that holds DTACK* through logic alone, two LUT levels in ``vme_slave`` without a
flop, so that neither DTACK* nor the read drive can start once the master has raised
DS0*. The catcher that stays set to the end of the cycle joins DS0* there, so that a
high which has come and gone before the next edge keeps them off as well. nextpnr reports such paths only as its ``<async>`` to ``<async>`` delay, without
the I/O buffers, so the figures below are assumed. They apply to a read that the master
gives up before DTACK*. A clock edge that sets DTACK* just as DS0* rises can still start
it up to 6.5 ns after the rise, and such a DTACK* is then held like any other.

=================================================  ======  ==================================
Term, DS0* rising to DTACK* and the buffer off     ns      Basis
=================================================  ======  ==================================
Input buffer, LVCMOS33                             1.5     (assumed)
Two LUT levels and general routing                 5.0     (assumed) no routed design
Output buffer to high impedance or high            4.0     (assumed) LVCMOS33, 8 mA, DTACK*
                                                           and ``vme_buf_oe_n``
DS0* high to DTACK* and buffer off, maximum        10.5
Transceiver disable time                           8.0     (assumed) a 3.3 V bus transceiver
DS0* high to the data lines released, maximum      18.5
=================================================  ======  ==================================

A master that gives up a read and drives the data lines for a write sooner than this
meets the board's drive until then. The write data are sampled at least 75 ns after
DS0* falls, so they are not affected.

The bus needs no DS0* high time between cycles. The slave ends a cycle that is not its
own, and a cycle given up, on the first high that the catcher or the first
synchronizer flop reports. A glitch on DS0* therefore ends the cycle under way, since
it cannot be told from a short high (DS0* is assumed to have clean edges). After a
read given up once the buffer had turned towards the bus, the slave puts the buffer
back in up to two cycles. When DS0* was high for less than 55 ns (two cycles and 5 ns
for the input path and the flops), the next DTACK* can then come up to two cycles
later than its limit. A cycle that has had its DTACK* needs none of this, because the
master waits for DTACK* to go high, and DTACK* is released only once the slave has seen
DS0* high twice.

The VME margins are wide because each step of the slave waits for a whole oscillator
cycle and the master waits for DTACK*. The hold margin of a master that gives up is the
exception, since it rests on the master's own hold time.

Summary
-------

=========================  ============================================  =================
Interface                  Result                                        State
=========================  ============================================  =================
Input links                8 taps (200 ps) at the centre when a          shown, on
                           measurement is due, drift followed up to      assumed eye
                           0.125 ps/us, no frame passed off centre
Input crossing assignment  7.6 ns to the guard band                      shown
Output pairs               883 ps eye at a training receiver             shown, on
                                                                         assumed eye
Output phase               22.9 to 23.7 ns after the bunch clock,        fixed per
                           +-0.2 ns between relocks                      bitstream
L1A and BCR                setup 4.05 ns, hold 9.15 ns, captured in      shown, on
                           the I/O cell on the falling edge              assumed sender
Readout port               setup 8.15 ns, hold 9.15 ns, 0 ps launch      shown, clock
                           skew in the SDF                               spread assumed
VME bus                    61.8 ns setup, 50 ns hold (2 ns for a master  shown, on
                           that gives up), 14 ns read data valid before  assumed master
                           DTACK*, 75 ns read hold, buffer off 10.5 ns
                           after DS0* rises on a read given up
=========================  ============================================  =================
