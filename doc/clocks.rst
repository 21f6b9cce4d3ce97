Clock and reset plan
====================

The board has two 40 MHz inputs, the bunch clock and a local oscillator. Two PLLs
lock to the bunch clock and give the edge, link and array clocks, so every fast clock
keeps a fixed phase to the bunch crossings. The oscillator clocks the host bus, the
registers and the sequencer, and it must always run. The sequencer owns every reset
and every clocking primitive. It locks the PLLs, starts the gearing, starts the
crossing counters and releases the domains in a fixed order. A lost clock, a lost lock
or a domain reset sends it back through the same resume sequence, and the host bus
keeps answering throughout.

Clocks
------

``rtl/top/tau_clocks.v`` builds the network, and ``constraints/tau_top.lpf`` gives every
net below its frequency by name. ``tau_top`` must therefore keep the instance name
``u_clocks`` and these wire names. The pins are in ``pinout.rst``.

======================  ===  ==================================  =========================  ==================================
Net                     MHz  Source                              Phase to the bunch clock   Runs
======================  ===  ==================================  =========================  ==================================
``clk_b``               40   pin A12 (PCLKT0_0), DCCA            is the bunch clock         bunch domain ``b``: crossing
                                                                                            counters, L1A and BCR capture,
                                                                                            event builder, readout launch
``clk_o``               40   pin D13 (PCLKT1_0), DCCA            none, free running         oscillator domain ``o``: VME
                                                                                            slave, registers, clock monitor,
                                                                                            sequencer, settings, host ports of
                                                                                            the memories
``u_clocks.clk_ref``    40   LUT on the two clock pins           either clock pin           CLKI of both PLLs
``c40_l``               40   link PLL CLKOS (480 / 12), its      rising edge on the         start capture, divider phase
                             feedback, DCCA                      reference edge at CLKI     measure of both sides
``eclk_l``              240  link PLL CLKOP (480 / 2),           a rising edge on every     IDDRX2F of links 0 to 17
                             ECLKSYNCB of bank 6                 ``c40_l`` rising edge
``eclk_r``              240  link PLL CLKOP, ECLKBRIDGECS,       as ``eclk_l``              IDDRX2F of links 18 to 35,
                             ECLKSYNCB of bank 3                                            ODDRX2F of the output pairs
``clk_ll``              120  CLKDIVF of bank 6                   three cycles per           left link domain ``ll``:
                                                                 crossing (below)           receivers, sweep, ring writes
``clk_lr``              120  CLKDIVF of bank 3                   as ``clk_ll``              right link domain ``lr``:
                                                                                            receivers, ring writes, output
                                                                                            ring read, serializers
``c40_a``               40   array PLL CLKOS (600 / 15), its     rising edge on the         start capture of the array
                             feedback, DCCA                      reference edge at CLKI     timebase
``clk_a``               100  array PLL CLKOP (600 / 6)           five cycles per two        array domain ``a``
                                                                 crossings (below)
======================  ===  ==================================  =========================  ==================================

Both PLLs have a 40 MHz PFD, the link PLL a 480 MHz VCO and the array PLL a 600 MHz
VCO, within the ECP5 ranges (VCO 400 to 800 MHz, PFD 3.125 to 400 MHz), which
``flow/iofreeze/check_io.py`` recomputes from the routed netlist. Every output
divider has a phase of zero (CPHASE one less than DIV). The edge clock therefore has a
rising edge on every rising edge of ``c40_l``, and the array clock on every second
rising edge of ``c40_a``. The PLL sites are fixed in the RTL: the link PLL on the
upper-left site, which has dedicated routes to the left edge clocks, and the array PLL
on the upper-right site. The right edge clock reaches bank 3
through the edge-clock bridge, and nextpnr puts the right ECLKSYNCB on the bridge's own
synchronizer, so each side keeps its own STOP and divider reset while one PLL and one
``c40_l`` serve both sides.

A DCSC was planned as the reference switch, but nextpnr 0.11.1 cannot route any DCSC
output (router1 stops on an assertion, and router2 finds no path from
``G_DCSOUT_DCS0``). One LUT on the two raw clock-pin signals selects the reference
instead, high ``ref_sel`` taking the oscillator, and reaches each CLKI through general
routing (about 3 to 4 ns, listed by each run). The LUT can glitch, so the sequencer
changes ``ref_sel`` only while both PLLs are held in reset.

Phases
~~~~~~

Each PLL feeds its 40 MHz output back inside the PLL, so that output rises on the
reference edge at CLKI, up to the static phase error. The route from the bunch-clock
pad to CLKI (4.3 to 5.1 ns, plus the LUT) is not compensated, and ``timing.rst`` carries
it into the output phase budget.

The link clock is the edge clock halved, and CLKDIVF can start on either edge-clock
edge. In the phase that the sequencer keeps (PHASE 0 on both sides), the link clock
rises just after ``c40_l`` rises, so link cycles 0, 1 and 2 of a crossing begin 0, 8.3
and 16.7 ns after the link PLL's crossing edge, and the first link edge after the
falling edge of ``c40_l`` comes 4.2 ns later. The link timebase measures the phase by
sampling a count of link cycles on both edges of ``c40_l`` and reports it in DOMAINS bits
8 and 9 and in SIDE_STAT. In the other phase a link edge meets the falling edge of
``c40_l``, on which the start and the crossing mark are captured, so PHASE stays 0 and
ignores a write that sets either bit.

The array clock and ``c40_a`` share a rising edge every 50 ns, at the start either of
even or of odd crossings, and which one is not known after a lock. The array timebase
calls the first array cycle after the falling edge of ``c40_a`` phase 2 of its crossing,
so the slots of an even crossing ``X`` and of ``X + 1`` span [0, 30) and [30, 50) ns of
``X`` in the first case and [-5, 25) and [25, 45) ns in the second. A slot therefore
never starts more than 5 ns from its crossing. The slot convention is in ``units.rst``.

The two PLLs follow the same reference, each with its own static phase error. The ring
read offset is safe while they are within 12.5 ns of each other (``design.rst``, Ring
offsets), and each fast domain takes the start half a crossing after it is launched, so
each PLL may sit nearly 12.5 ns either side of the bunch clock.

Crossing counters and the start
-------------------------------

The bunch domain keeps two counters: ``xcnt``, a 12-bit crossing count that wraps at
4,096, and ``bcn``, the bunch-crossing number in the orbit, which wraps at 3,564 and is
0 in the crossing after the one in which BCR is sampled. Until the first BCR after a
reset of the bunch domain, ``bcn`` counts from 0 at the domain's release, as ``xcnt``
does. On a start request the bunch
timebase waits for the next crossing whose ``xcnt`` is even. On the edge that begins it,
it toggles ``start_t`` and loads ``start_xcnt`` and ``start_bcn`` with that crossing's
counts.

Each fast domain captures ``start_t`` on the falling edge of its PLL's 40 MHz output,
half a crossing after the launching edge, retimes it into its own clock and loads its
own ``xnum`` (and, in the array domain, ``bcn``) from the held registers, which have been
stable since the launch. ``xnum`` equals ``xcnt`` of the same crossing, and the counters
are loaded only by the start. Ring addresses and tags come from ``xnum``, the tag being
``xnum[3:0]``.

While the sequencer holds the fast domains in reset it also parks ``start_t`` at 0, and
it releases them only after it has seen ``start_t`` low. Every fast domain therefore
leaves reset with ``start_t`` low, and the first change it sees is a real start. The
start flops themselves have no reset and follow ``start_t`` at all times.

A BCR that does not fall where ``bcn`` wraps clears ``bcn``, counts in BCR_ERR (except the
first BCR after a reset of the bunch domain) and makes the sequencer issue the start
again, without any reset and with traffic left enabled.

Clock crossings
---------------

Every clock crossing of the design is listed in ``flow/crossings.tsv`` with the way it is
synchronized and the bound on its routed delay. ``flow/crossings.py`` walks the routed
SDF for every path from a register of one clock to a register of another, a LUT RAM's
write clock to its read data included, and fails on a path over its pair's bound, on a
pair that is not listed and on a listed pair with no path. Data cross between the link, array and
bunch domains only through the tagged rings, the readout FIFOs (Gray pointers) and the
held start counters. Configuration and status cross to and from the oscillator domain
through ``cfg_sync`` and ``stat_sync`` (``stat_words`` for the link sides), whose data are
held stable for at least two destination cycles before they are taken
(``units.rst``, Host side).

Resets
------

Every reset is active high. A domain reset is a registered output of the sequencer,
one oscillator cycle behind its state, and enters its domain through ``reset_sync``,
which asserts it at once and releases it on the second edge of the domain's clock. The
clocking primitives take the sequencer's outputs directly, except that each ECLKSYNCB
stop is released on an edge of ``c40_l`` (Sequencer). The sequencer states are
numbered as in the next section.

==================  ===========  ===============================  =========================  =================================
Reset               Clock        Asserted in                      Released                   Holds
==================  ===========  ===============================  =========================  =================================
``rst_osc``         ``clk_o``    the first 255 cycles after       two edges after the        the oscillator domain, and through
                                 configuration, SYSRESET* low     cause ends                 the sequencer every reset below
                                 for two samples, once the
                                 serializers are static
``pll_rst``         none         states 0 to 2, in state 1 once   on entering state 3        RST of both PLLs
                                 the serializers are static
``eclk_stop_l/r``   none         as ``pll_rst`` and in state 3,   on a ``c40_l`` edge after  STOP of the side's ECLKSYNCB
                                 first three steps of each try    the third step of each
                                 in state 4                       try (Sequencer)
``cdiv_rst_l/r``    none         as ``eclk_stop_l/r``, first two  after the second step,     the side's CLKDIVF and every
                                 steps of each try in state 4     with the edge clock        IDDRX2F and ODDRX2F of the side
                                                                  stopped
``rst_tx``          ``clk_lr``   as ``eclk_stop_l/r``, and in     on entering state 5        the link side of the output ring
                                 state 4                                                     and the serializers' word registers
``rst_b``           ``clk_b``    power-up, state 1 after a clock  on entering state 7        the bunch domain
                                 loss or RESET bit 3
``rst_ll``          ``clk_ll``   states 0 to 8                    on entering state 9        the left link domain
``rst_lr``          ``clk_lr``   states 0 to 8                    8 cycles into state 9      the right link domain
``rst_a``           ``clk_a``    states 0 to 8                    16 cycles into state 9     the array domain
``rst_board_a``     ``clk_a``    with ``rst_osc``, also while     second edge after          the load done number, which no
                                 ``clk_a`` is stopped             ``rst_osc`` ends, before   array reset clears
                                                                  ``rst_a``
``start_park``      ``clk_b``    states 0 to 8                    24 cycles into state 9     ``start_t`` at 0
==================  ===========  ===============================  =========================  =================================

A gearbox (IDDRX2F or ODDRX2F) counts its word phase from the first edge-clock edge after
its reset, and its CLKDIVF does the same for the link clock. If either leaves reset while
the edge clock runs, the two counts can start on different edges and the word phase
against the link clock is unknown. Each side's gearboxes therefore share the CLKDIVF
reset and leave reset with it while the edge clock is stopped. These resets come straight
from the sequencer's registers and are not retimed, because the clock that would retime
them is the one that is stopped.

The bunch domain is reset only at power-up, after a clock loss and on RESET bit 3. A
lock loss or a fast-domain reset leaves it running, so ``xcnt``, ``bcn`` and the accept
numbers carry on. Its reset follows the fast domains' by one oscillator cycle, so they
are already in reset when ``start_t`` is cleared.

Several units make local copies of their domain's reset, each through its own
``reset_sync`` so that one far flop does not drive a whole side: every receiver and each
side's sweep, and each 64-bit group of a ``cfg_sync`` fast side. The readout FIFOs are
reset only by the event builder's clear, never by the array reset alone, so both of their
sides restart together.

Sequencer
---------

The sequencer runs in the oscillator domain. Times are given at the defaults of its
parameters (``rtl/ctrl/sequencer.v``) and of the registers LOSS_TIME, RETURN_TIME and
LOCK_TIME, and a microsecond is 40 oscillator cycles. The state reads in SEQ bits 3 to 0.

======  =============  ============================================================  ==================
State   Name           Action                                                        Leaves when
======  =============  ============================================================  ==================
0       power-up       every reset asserted, oscillator selected                     after 16 cycles
1       down           serializers end their frame and go static, then PLLs, fast    500 us after
                       domains and serializers in reset, start parked. The bunch     the serializers
                       domain is reset too after a clock loss or its own reset       are static
                       request.
2       switch         reference selected while the PLLs stay in reset               500 us
3       lock           PLLs released. LOCK of both must stay high for LOCK_TIME      LOCK_TIME
                       from the release.
4       phase          gearing start and divider resync until both sides report      phase right
                       the chosen phase
5       serializers    serializer reset released, idle frames flow                   4 cycles
6       holdover       on the oscillator, waiting for the bunch clock                clock present
7       bunch          bunch domain released                                         running, valid
8       park           waits for ``start_t`` to read 0                               ``start_t`` low
9       release        ``ll``, ``lr`` 8 cycles later, ``a`` 8 cycles after that,     32 cycles
                       then the park is lifted
10, 11  start          start requested, then the request withdrawn                   handshake done
12      configuration  waits until every fast domain holds a valid configuration,    all valid, check
                       and on the bunch clock checks the PLL phases (Relock check)   passed
13      preset         if the geographic address has a preset and no preset copy     load done
                       has finished since power-up, LOAD from that preset into the
                       active bank
14      traffic        traffic enabled, both sides retrained                         1 cycle
15      running        watches the clock, LOCK and reset requests. A BCR slip gives  fault
                       a new start (10, 11) without a reset.
======  =============  ============================================================  ==================

In state 4 each side that needs it is started as follows, four oscillator cycles per
step: its ECLKSYNCB is stopped and its CLKDIVF and gearboxes are reset, the resets are
released while the edge clock is still stopped, and the edge clock is started again.
The sequencer then waits 64 cycles for the link timebase to measure the divider phase.
A side that reports the wrong phase is started again on its own, and each such try
counts in RETRIES. Both sides are started after every lock, and a try takes 76 cycles
(1.9 us).

The stop request sets a flop chain in ``tau_clocks`` at once, and the chain releases
STOP on the second rising edge of ``c40_l`` or on the falling edge after it. Every try
of a side takes the other edge than the try before. Half a crossing is three edge-clock
periods, so the divider starts on an edge of the other parity and each try flips the
divider phase. A side therefore reaches phase 0 at the first or second try even with the
oscillator and the bunch clock at exactly one frequency, where a release timed on the
oscillator would meet the edge clock at the same point every time.

On every entry to state 1 with the serializers running, the sequencer first raises
``tx_quiet``. Each serializer ends the frame under way, sends zeros from the next frame
boundary on and answers. Only after that answer are the PLLs, edge clocks, dividers,
gearboxes and serializers reset, and the 500 us of state 1 are counted from then. A
stopped link clock cannot answer, so the sequencer also watches a beat from the link
domain, one level every eight link cycles, and resets at once when it has not changed
for seven oscillator cycles, at most 300 ns after the clock stopped. A PLL that stopped
on a disturbed reference is then held in reset before it can start again and send the
rest of its frames. After 40 cycles (1 us) the reset is given in any case.

Faults are checked in this order. The first that applies decides the next state and is
the only one counted, except that a failed phase check also counts beside a RESET write
in the same cycle.

==================================================  ==============================  ==================
Fault                                               Next state and reference        Counted in
==================================================  ==============================  ==================
Bunch clock lost in states 1 to 15 (except 6) on    1, with the oscillator          LOSSES, STICKY 6
the bunch-clock reference
Either LOCK low in states 4 to 15                   1, same reference               UNLOCKS, STICKY 7,
                                                                                    unless a loss
                                                                                    follows (below)
A wait in states 3, 4, 7, 8, 10, 11, 12 or 13 that  1, same reference               TIMEOUTS
lasts 50 ms
RESET written with any bit set, in states 1 to 15   1, same reference               none
Phase check failed in state 12                      1, same reference               PHASE_RETRIES,
                                                                                    PHASE_LIMIT 15:8
==================================================  ==============================  ==================

A RESET write in state 0 is ignored, since state 1 follows anyway. The clock monitor
sees the bunch clock divided by eight, an edge every 100 ns, and counts it as lost after
LOSS_TIME oscillator cycles without an edge (500 ns by default, four missing edges). The
synchronized edges come three to five oscillator cycles apart, so a LOSS_TIME below 5
would count a running clock as lost, and a write of a smaller value stores 5. The clock
counts as present again once it has run without such a gap for RETURN_TIME.

A PLL drops LOCK within two periods of a stopped reference, before the clock monitor can
decide. A LOCK low on the bunch-clock reference is acted on at once, but it is counted
only once LOSS_TIME + 4 cycles have passed without a clock loss, so a stopped bunch
clock counts as a clock loss alone. A loss in state 1 or 2 on the bunch-clock reference
starts state 1 again with the oscillator.

The output pins are static from state 1, once the serializers have ended their frame,
until the serializers are released in state 5. From state 5 the frames are idle until
traffic is enabled in state 14, so that nothing is sent from a lock that then fails its
phase check.

Power-up
--------

Power-up runs states 0 to 6 on the oscillator, so that idle frames flow early, and then
moves to the bunch clock. With the defaults and the bunch clock present from the start,
the steps take the times below. They are worked from the RTL's figures, and the PLL's own
lock time is not included.

==============================================  ===========  ===================
Step                                            States       Time at the end
==============================================  ===========  ===================
Power-on count and oscillator-domain reset,     none         6.4 us
geographic address taken
Lock on the oscillator                          0 to 3       1.11 ms
Gearing start, serializers released, idle       4, 5         1.11 ms
frames on the output pairs
Bunch clock present for RETURN_TIME, counted    6            at once
from the end of the oscillator-domain reset
Lock on the bunch clock                         1 to 3       2.21 ms
Gearing start, serializers, bunch domain,       4, 5, 7 to   2.22 ms
release, start, configuration, phase check      12
Preset copy into the active bank                13           plus the copy
Traffic enabled, both sides retrained           14, 15       links aligned
                                                             81.7 us later
==============================================  ===========  ===================

The first lock on the bunch clock keeps a provisional phase figure for the relock check,
and the host replaces it at the end of timing-in (``interface.rst``). The frames carry
candidates once traffic is enabled, the links have aligned and a parameter set is in use
(``interface.rst``, Presets).

Resume after a clock loss
-------------------------

When the bunch clock stops, the bunch domain, the readout port and the readout strobe
stop with it, and so do the PLLs' outputs once they lose lock. The sequencer sees the
loss LOSS_TIME later, goes to state 1 with the oscillator, resets the fast domains and
the bunch domain, and resets the PLLs and the serializers after the serializers' quiet
wait. It locks on the oscillator, releases the serializers so that idle frames flow,
and waits in state 6. Once the bunch clock has been present for
RETURN_TIME it runs states 1 to 15 on the bunch clock as at power-up, except that the
preset is not copied again if a copy has already finished. ``xcnt`` restarts from 0, and
``bcn`` is aligned again by the next BCR, which also starts the fast domains again.
Settings, the preset record and the phase figure are kept in the oscillator domain, so
nothing has to be written again.

For example, with the defaults and a bunch clock that stops for 1.5 ms:

==============  ===============================================================
Time            Event
==============  ===============================================================
0               last bunch-clock edge
about 0.5 us    loss seen, state 1, LOSSES steps, output pins static
1.11 ms         locked on the oscillator (plus the lock time), idle frames
1.5 ms          bunch clock back
2.5 ms          present for RETURN_TIME, state 1 with the bunch clock as reference
3.6 ms          locked on the bunch clock, fast domains released, start
3.6 ms          traffic enabled, both sides retrain
3.7 ms          links aligned, 81.7 us later
==============  ===============================================================

The top-level testbench's ``clockloss`` scenario loses the clock for 1.5 ms and then
0.5 ms, reads the host bus during the loss and requires idle frames from 1.25 ms into the
longer loss. A short outage runs the whole resume as well. If the clock has been back
for RETURN_TIME by the time the lock on the oscillator is done, the idle frames last only
until the next PLL reset a few cycles later.

Resume after a lock loss
------------------------

A LOCK that falls in state 4 or later sends the sequencer to state 1 with the same
reference within three oscillator cycles. The bunch domain keeps running, and the PLLs, the
gearing and the fast domains are started again as at power-up, each state taking the
same time. Every lock on the bunch clock is followed by the relock check, and a lock
that fails it is thrown away with another pass from state 1. A host RESET write runs the
same resume, and with bit 3 set the bunch domain is reset as well.

Relock check
~~~~~~~~~~~~

The start capture and the ring read offset rely on where each PLL's crossing sits
against the bunch clock, and the boundaries and offsets that timing-in sets are right
only for the link PLL's phase at timing-in. A relock must therefore bring both PLLs back
to the phase that they had when the board was timed in. The device documentation that
we could find does not settle what a relock can move:

- the feedback output is put on the reference edge at every lock up to the static phase
  offset, for which we found no figure and take 0.2 ns either way (assumed, as
  ``timing.rst`` does);
- we found no statement whether RST starts the output dividers together, and if it does
  not, CLKOP can come up a whole number of VCO periods from CLKOS (2.08 ns steps for the
  link PLL, 1.67 ns for the array PLL);
- whether the array clock's shared edge falls at even or odd crossings is not known
  after a lock, which moves the array slots by 5 ns.

The board therefore measures the result after every lock on the bunch clock. Two probes
sample the bunch domain's ``xcnt[0]``, which changes on every bunch-clock edge, on both
edges of a PLL clock in a frame of that PLL's own crossing:

==========  ==============================================  =======  ========
Probe       Samples                                         Step     Position
==========  ==============================================  =======  ========
link        six, on both edges of link cycles 2, 0 and 1,   4.17 ns  0 to 6
            from the falling edge of ``c40_l``
array       five, on both edges of phases 2 and 3 and the   5 ns     0 to 5
            rising edge of phase 4
==========  ==============================================  =======  ========

The position is the number of samples that still show the crossing's own count, so it is
0 when the bunch-clock edge comes before the first sample and grows as the PLL moves
earlier against the bunch clock. The frames start at the falling edge of the 40 MHz
output, as the start capture does, so within the 12.5 ns that the start capture allows
the position never wraps. With the link PLL 0.15 ns behind the bunch clock the edge falls
12.35 ns into the link frame and the link position is 2. It is 5 with the PLL 11.5 ns
ahead and 0 with it 11.5 ns behind. Each probe rewrites its position in Gray code at the
end of every frame, and the sequencer takes each bit through its own two-flop
synchronizer, so a read that meets a change gives one of two neighbouring positions. The
probes have no reset and run whenever their clocks do, and a position belongs to the new
crossing numbering from the first frame after the start.

The host keeps the figure at the end of timing-in by writing PHASE_SEEN, which takes the
positions of the running lock. The write is taken only in state 15 on the bunch clock,
since in any other state the positions belong to no running lock. Until then the first
lock on the bunch clock after the oscillator domain leaves reset keeps a provisional
figure. Every later lock on the bunch clock is checked in state 12, 64 oscillator cycles
after the start, and passes when:

- the link position is within one of its figure;
- the array position is within one of its figure;
- the two moves, taken as whole steps of 4.17 and 5 ns, differ by 5 ns or less.

One step either way is allowed because a sample that falls on the edge can go either
way, and the third rule bounds the phase between the PLLs, which the ring read offset
relies on. A failing check counts in PHASE_RETRIES and goes to state 1 with the bunch
clock as reference, and the board relocks until a check passes (below). Locks on the
oscillator are not checked, since the probes then sample a missing clock and the frames
are idle.

For example, a board timed in with the link PLL 0.15 ns behind the bunch clock and the
array probe at 2 reads PHASE_SEEN 0xAA22 (figure 2 and 2, taken by the host, last check 2
and 2). Then the link PLL loses lock:

===============  ===============================================================
Time             Event
===============  ===============================================================
0                LOCK falls
0.1 us           state 1
0.7 us           UNLOCKS steps, since no clock loss has followed
1.1 ms           locked again with the link PLL now 11.5 ns ahead and the array PLL
                 unchanged, gearing start, idle frames, fast domains released, start
1.1 ms + 2 us    check: link position 5, three steps from its figure, fails.
                 PHASE_SEEN reads 0xAA25, PHASE_RETRIES steps, state 1
2.2 ms           locked again, both probes at 2, check passes, traffic enabled
2.3 ms           links aligned
===============  ===============================================================

RELOCKS steps at each of the two locks. Had the second lock put both PLLs one step later
(positions 1 and 1), the two moves would differ by 0.83 ns and the check would pass too.

The windows bound what a passing lock can have moved, but not tightly. A link move below
4.17 ns always passes, and a passing one is below 8.3 ns. Position 0 of the array probe
covers up to 7.5 ns, because the even and odd slot variants put its samples 2.5 or 7.5 ns
after the frame start, so a passing array move can reach 12.4 ns. The check therefore
holds the phase between the PLLs to about 14 ns of its timed-in value, not to the 5 ns
that the third rule names. These cases are left open:

- A CLKOP that comes up one VCO period (2.08 ns) off CLKOS passes the check, but moves the
  output start bit, which leaves 1.3 to 2.1 ns before the next bunch-clock edge
  (``timing.rst``), into the next crossing. Feeding CLKOP back instead would remove this,
  but it changes the relation that the divider phase measure relies on and has not been
  simulated.
- A board timed in with the PLLs far apart can pass a lock at which the latest link is
  read before it is written, since the ring derivation leaves about 5 ns.
- The array position keeps the even and odd variant, which uses one step of its window.

When the phase does not come back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board relocks without limit, and its outputs send idle frames all the while. A PLL
that came back at the same wrong phase at every lock would therefore keep the board
from sending candidates, but never make it send wrong ones. We chose this over resuming
at a phase that gives wrong candidates, because the merger cannot tell those apart.

The host sees the relocks in these registers:

=============================  ============================================================
Register                       Shows
=============================  ============================================================
RELOCKS                        every completed lock, passing or not
PHASE_RETRIES                  every failed check
PHASE_LIMIT bits 15:8          failed checks since the last check that passed, cleared by
                               the next one that passes
SEQ bit 9                      phase not recovered: the count in PHASE_LIMIT bits 15:8 has
                               reached the limit in bits 7:0
PHASE_SEEN                     the positions of the latest check and the figure
=============================  ============================================================

The limit is 16 after reset, which at the defaults is about 18 ms of relocking, since
each try takes the PLL reset of 1 ms and LOCK_TIME. SEQ bit 9 changes nothing in the
sequence. It stays set until a check passes, and the board then resumes by itself. A
clock loss in the meantime does not clear the count, since only a passing check does.

A board whose bit stays set needs the host. The figure is kept in the oscillator
domain, so only SYSRESET* or power-up drops it. The next lock then keeps a
provisional figure and passes, and the host must time the board in again
(``interface.rst``, Timing-in), because the boundaries and offsets of the old timing-in
belong to the old link PLL phase. ``tb_host`` in ``sim/unit/ctrl`` fails three checks in
a row with the limit at 3, and checks that the bit is clear after two, set after the
third, still set with the board relocking after the fourth, and clear again once a check
passes.
