Design
======

The board takes 72 tower energies per bunch crossing from 36 links, finds the two
most energetic seeds in its core, runs a quantized network on a window around each,
and sends both candidates to the merger a fixed number of crossings later. This page
derives the sizes and margins that the rest of the specification relies on. The bit
formats are in ``formats.rst``, the module boundaries and the latency budget in
``units.rst``, the registers and reset behaviour in ``interface.rst``, and the pins in
``pinout.rst``.

Data path
---------

A frame enters on its link's LVDS pair, passes a DELAYF and an IDDRX2F in the link
domain (120 MHz, three cycles per crossing), and the receiver aligns it, assigns it to
a crossing and writes it, retimed to a fixed link cycle, into its eight-slot ring. The
array domain (100 MHz, five cycles per two crossings) reads all 36 rings at one
crossing offset, so every link's frame of one crossing comes out in the same slot.
Playback can replace the ring words, and spy records them. The demultiplexer gives 72
tower codes one crossing later, the seed stage turns them into two normalized windows
two crossings after that, and each window goes through its own network lane in six
crossings. Calibration and framing take two crossings, and the output ring hands the
frame to the right link domain, whose four ODDRX2F send it three crossings later.

Every crossing's ring words and output frame also go into the slice buffer, from
which the accept pipeline copies up to five slices per accept into the readout FIFO.
The bunch domain sends each event on the 20-bit readout port.

Sizes
-----

Input
   Each link carries 10 data bits per crossing, so the board receives 36 x 10 = 360
   data bits per crossing. A frame is 12 bits at 480 Mb/s, exactly one crossing (12 x
   2.083 ns = 25 ns), and the IDDRX2F gives four bits per link cycle, three link cycles
   per crossing.

Network
   The network takes 692 multiply-accumulates per seed (``formats.rst``), so two seeds
   per crossing need 1,384 per 25 ns, or 553.6 per array cycle. The specification's
   limit of 800 per seed would need 640 per cycle. Each lane has 72 MULT18X18D and 106
   carry-chain LUT multipliers (``runs/lane-ooc.md``), and both lanes together use 144
   of the device's 156 multipliers. The calibration takes the other two.

Readout
   A slice is the 360 input bits and the 40 output bits of one crossing, 400 bits or
   exactly 20 frames of 20 bits. An event of ``n`` slices is 2 + 20 n + 1 frames, 103
   for five slices, sent at one frame per bunch-clock cycle, so it takes 103 crossings.
   Accepts at 100 kHz come on average once per 400 crossings, so five-slice events use
   103 / 400 = 26% of the readout.

Accept queue
   The queue holds 16 accepts. With one 103-crossing event per 400 crossings on
   average, an accept finds the queue full with a probability below 1e-15 for random
   accepts, and the data FIFO (512 entries of five frames) holds 16 five-slice events.
   An accept past the queue still gives a header-only event with the "no slices" flag,
   so the event count never slips.

Slice buffer
   The slice buffer keeps 512 crossings. The accept latency register reaches 255
   crossings, and a copy reads its last slice within 25 array cycles of its start, so a
   slice is never overwritten before it is read.

Ring offsets
------------

The receiver writes the frame of link crossing ``n`` at the link edge that ends cycle 2
of crossing ``n+2``, tagged ``n`` minus its crossing offset ``o`` (0 to 2). In the link
PLL's time a frame with tag ``T`` is written at ``(T + o + 3) x 25 ns + d``, where ``d``
is under one edge-clock period. The array registers the word that slot ``X = T + R``
presents at ``X x 25 ns`` or ``X x 25 ns + 5 ns`` in the array PLL's time, and the two
PLLs can be up to 12.5 ns apart either way.

- The latest write (``o = 2``) must come first: ``(R - 5) x 25 ns - 12.5 ns > d`` plus the
  RAM's write-to-output time and setup, so ``R >= 6``, which leaves about 5 ns.
- The next write into the slot (tag ``T + 8``, ``o = 0``) must come after the latest
  read: ``(11 - R) x 25 ns + d > 17.5 ns``, so ``R <= 10``.

In general the read offset must be at least 4 plus the largest link offset in use, and
at most 10. The timing-in step therefore sets it to 4 plus the largest offset that it
gives a link, and the register resets to 6, which is safe for every offset. The ring test
in ``sim/unit/link`` sweeps the phase between the PLLs from -12.4 to +12.4 ns and sees
no miss at 6 and 7, and misses at 32 of 63 phases at 5. The output ring is read three
crossings after its write, which leaves 26.7 ns at the extreme phases.

Arrival crossing
----------------

A frame carries the data of one bunch crossing and reaches the board some crossings
later, depending on the upstream boards and the cables (11 m of cable alone is about
two crossings). The crossing offsets only take out the differences between links, so
the lag of the earliest links is left, and the host measures it at timing-in and
writes it to ARRIVAL_LAG (``interface.rst``). The register counts from the bunch
crossing ``b`` that a frame carries to the crossing ``w`` in which the receiver of a
link with offset 0 writes it into the ring, the last crossing that the frame spends
on its own link.

The receiver writes the frame of its crossing ``n`` (the window of its boundary) at
the end of crossing ``n + 2``, tagged ``n`` minus its offset, so an offset-0 link
writes tag ``w - 2``. Slot ``X`` presents the frames tagged ``X - R``, which carry
crossing ``X - R + 2 - ARRIVAL_LAG``. The board therefore gives the data of slot
``X`` the bunch crossing ``X - L``, with

``L = R + ARRIVAL_LAG - 2``

Which window a frame falls into depends on where the boundary sits. With the
boundary on the bunch-clock edge as the link sees it, ``n`` is the crossing in which
the start bit reaches the pin, and with the boundary six bits from the arrival bit
it can be one crossing either side of that. Timing-in measures the board's own count,
so the boundary does not matter as long as it is not moved afterwards. A frame that
reaches its pin in the crossing that it carries has an ARRIVAL_LAG of 1 to 3, and the
6-bit field covers lags up to 63 crossings. ``L`` is then 2 to 68 for read offsets 4
to 7.

``L`` is used in three places, always together:

- The calibration stamps the output frame with the low ``bcn`` bits of ``X - L``.
  It works nine crossings after slot ``X`` (demultiplexer, seed stage and lane), so
  it takes ``(bcn - L - 9) mod 3564`` from the ``bcn`` of its own slot. The register
  keeps ``L + 9`` below 3,564, so one wrap at most is added.
- The slice buffer keeps the words of slot ``X`` under crossing ``X - L``. An accept
  sampled in crossing ``j`` asks for crossing ``j - LATENCY`` and so gets the data
  that the upstream boards sent for that crossing. A request for a crossing that has
  not reached the buffer yet waits, until at most ``L`` plus the slice count plus
  11 crossings after the crossing that it asks for.
- SPY_BCN is ``(bcn - L) mod 3564`` of the slot that fills spy entry 0.

For example, with a read offset of 5 and an ARRIVAL_LAG of 4, ``L`` is 7. Slot 1,000
presents the frames tagged 995, written in crossing 997, which carry crossing 993.
The output frame made from them carries the ``bcn`` bits of crossing 993, and an
accept of crossing 993 reads the words that slot 1,000 presented.

The lag moves no data. Ring reads, tag checks and the array path are the same at
every lag, so the pin-to-pin latency below, counted from the crossing in which the
start bit reaches its pin, is the same at every lag.

Latency
-------

The pin-to-pin latency counts from the crossing in which a link's start bit reaches its
pin to the crossing in which the output frame's start bit leaves. In array cycles, a
crossing is 2.5 cycles on average, and the array-domain steps are whole slots of two or
three cycles.

================================================================  =========  ============
Step                                                              Crossings  Array cycles
================================================================  =========  ============
Pins to aligned word read from the ring, latest link              4          10
Link crossing offset allowance (offsets 0 to 2)                   2          5
Demultiplexer                                                     1          2 or 3
Tower builder, 2x2 sums, local maximum, top-two sort, window cut  2          5
Network lane                                                      6          15
Calibration, energy code, framing                                 2          5
Output ring, serializer, pins                                     3          7.5
Total                                                             20         50
================================================================  =========  ============

The timing-in step sets the read offset to 4 plus the largest link offset, so the
allowance is only spent when a link needs it. The top-level testbench measures, from
the earliest link, 19 crossings with every link in one crossing (read offset 4) and
with links spread over one crossing (read offset 5), and 20 crossings with cable skews
that need a link offset of 2 (read offset 6), identical in every pass of a run. A
read offset above this rule adds its excess to the latency, so the register's reset
value of 6, safe for every offset, costs up to two crossings until timing-in has run.

Clocks and crossings
--------------------

The link PLL runs its VCO at 480 MHz and gives 240 MHz for both edge clocks (the right
one through the edge-clock bridge) and 40 MHz. The array PLL runs at 600 MHz and gives
100 MHz and 40 MHz. Both take their reference from a LUT that selects the bunch-clock
pin or the oscillator pin. nextpnr cannot route a DCSC output, and the LUT can glitch,
so the sequencer changes the selection only while both PLLs are held in reset.

Gearing start
~~~~~~~~~~~~~

An x2 gearbox (IDDRX2F or ODDRX2F) counts its word phase from the first edge-clock
edge after its reset, and its CLKDIVF does the same for the link clock. If either
leaves reset while the edge clock runs, the two counts can start on different edges
and the word phase against the link clock is unknown. The sequencer therefore starts
each side the way the device's x2 interfaces are started: it stops the edge clock at
the side's ECLKSYNCB, releases the CLKDIVF reset and the reset of every gearbox of the
side together, and then lets the edge clock run again. The gearbox resets come straight
from the sequencer's registers and are not retimed, because the clock that would
retime them is the one that is stopped. This runs after every lock, and again for a
side whose divider phase comes up wrong (``interface.rst``, state 4).

Relock
~~~~~~

The start capture and the ring read offset rely on where each PLL's crossing sits
against the bunch clock. A fast domain takes the start on the falling edge of its PLL's
40 MHz output, so its crossing numbers follow the bunch crossings only while that
output is within 12.5 ns of the bunch-clock edge. The ring read offset that timing-in
chooses is safe while the two PLLs are within 12.5 ns of each other (Ring offsets,
above), and the link boundaries and offsets that timing-in sets are only right for the
link PLL's phase at timing-in. A relock must therefore bring both PLLs back to the
phase that they had when the board was timed in.

What a relock can move is not settled by the device documentation that we could find.

- The feedback output (CLKOS, 40 MHz, fed back inside the PLL) is put on the reference
  edge by the phase detector at every lock, up to the static phase offset. We found no
  figure for that offset or for its change from one lock to the next, so we take 0.2 ns
  either way (assumed), as ``timing.rst`` does.
- We found no statement whether RST starts the output dividers together. If it does
  not, CLKOP can come up a whole number of VCO periods away from CLKOS: 2.08 ns steps
  for the link PLL (half an edge-clock period), 1.67 ns steps for the array PLL. We
  assume that this can happen.
- Whether the array clock's shared edge with its 40 MHz output falls at an even or an
  odd crossing is not known after a lock (``units.rst``), which moves the array
  crossing slots by 5 ns.

Since none of this is documented, the board does not rely on it. It measures the result
after every lock on the bunch clock and relocks again while it is wrong.

The measurement samples the bunch domain's crossing count bit 0 (``xcnt[0]``, which
changes on every bunch-clock edge) on both edges of a PLL clock, in a frame of that
PLL's own crossing:

=============  ====================================  ================  =====================
Domain         Samples                               Step              Position
=============  ====================================  ================  =====================
``ll``         six, on both edges of link cycles     4.17 ns           0 to 6
               2, 0 and 1 (from the falling edge
               of ``c40_l``)
``a``          five, on both edges of phases 2 and   5 ns              0 to 5
               3 and the rising edge of phase 4
=============  ====================================  ================  =====================

The position is the number of samples that still show the crossing's own count, that
is, how many samples come before the bunch-clock edge. It is zero when the edge comes
before the first sample and grows as the PLL moves earlier against the bunch clock. The
frames start at the falling edge of the 40 MHz output, as the start capture does, so
within the 12.5 ns that the start capture allows the position never wraps. For example
with the link PLL 0.15 ns behind the bunch clock the edge falls 12.35 ns into the link
frame and the link position is 2; with the PLL 11.5 ns ahead it is 5, and 11.5 ns
behind it is 0.

Each probe keeps its position in a register of its own domain, rewritten in Gray code
at the end of every frame, and the sequencer takes every bit through its own two-flop
synchronizer. Two neighbouring positions differ in one bit, so a read that meets a
change gives one of the two and never a third value. The probes need no reset and run
whenever their clocks run, and the position belongs to the crossing numbering from the
first frame after the start.

The host keeps the figure at the end of timing-in, by a write to PHASE_SEEN, which takes
the positions of the running lock. Until that write the first lock on the bunch clock
after the oscillator domain leaves reset keeps a provisional figure, and PHASE_SEEN bit
11 tells the two apart. After every lock on the bunch clock the sequencer waits 64
cycles after the start and compares both positions with the figure. The check passes
when all three of these hold:

- the link position is within one step of its figure;
- the array position is within one step of its figure;
- the two moves, taken as whole steps of 4.17 and 5 ns, differ by 5 ns or less.

One step either way is allowed because a sample that falls on the edge can go either
way. The third rule bounds the phase between the PLLs, which the ring read offset relies
on. For example a link PLL one step later and an array PLL one step earlier than at
timing-in are 9.2 ns further apart and fail, while both one step later pass. A failing
check counts in PHASE_RETRIES and goes back to the PLL reset with traffic still
disabled, so the outputs send idle frames and no candidate from a wrongly started
crossing is sent. The board relocks until a check passes.

The windows bound what a passing lock can have moved, but not tightly. A link move
below 4.17 ns always passes, and a passing one is below 8.3 ns. Because the even and odd
array variants put the array samples 2.5 or 7.5 ns after the frame start, position 0
covers up to 7.5 ns, and a passing array move can reach 12.4 ns. The estimated moves
are whole steps, so the third rule holds the true phase between the PLLs within about
14 ns of its timed-in value, not within the 5 ns that it names. The following are known
to be left open.

- The link PLL times the output serializers, and the start bit leaves 1.3 to 2.1 ns
  before the next bunch-clock edge at our pin (``timing.rst``). A link move that passes
  the check but is later than that moves the output frame into the next crossing. A
  CLKOP that comes up one VCO period (2.08 ns) off CLKOS is such a move, and no probe
  resolves it. Feeding CLKOP back instead of CLKOS would put the edge clock itself on
  the reference, but it changes the relation that the divider phase measurement
  relies on and has not been simulated.
- The ring derivation allows the PLLs 12.5 ns apart with about 5 ns left. The check
  bounds the change from timing-in only to about 14 ns, so a board timed in with the
  PLLs far apart can pass a lock at which the latest link is read before it is written.
- The array position does not remove the even and odd variant, which uses one step of
  its window.
- The board retries without limit. A PLL that came back at the same wrong phase at
  every lock would keep the outputs idle, which PHASE_RETRIES shows to the host. We
  chose this over resuming at a phase that gives wrong candidates.

Locks on the oscillator are not checked, because the bunch clock that the probes
sample is then missing and the outputs are idle anyway.

Every clock crossing of the design is listed in ``flow/crossings.tsv`` with the way it
is synchronized and the bound on its routed delay, and ``flow/crossings.py`` checks
each clock pair that nextpnr reports against it. Data cross between the link, array
and bunch domains only through the tagged rings, the readout FIFOs (Gray pointers) and
the held start counters. Configuration and status cross to and from the oscillator
domain through ``cfg_sync`` and ``stat_sync``, whose data are held stable for at least
two destination cycles before they are taken.

Overlap
-------

A board's core of 4 x 4 towers holds three seed rows and three seed columns, since a
seed is a 2x2 window wholly inside the core. With boards placed every three towers in
each direction, neighbouring cores overlap by one tower, and every 2x2 window of the
detector lies inside exactly one board's seed range.
