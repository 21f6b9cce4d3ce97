Design
======

The board takes 72 tower energies per bunch crossing from 36 links, finds the two
most energetic seeds in its core, runs a quantized network on a window around each,
and sends both candidates to the merger a fixed number of crossings later. This page
derives the sizes and margins that the rest of the specification relies on. The bit
formats are in ``formats.rst``, the module boundaries and the latency budget in
``units.rst``, the registers and what a reset does at the ports in ``interface.rst``, the
clocks, resets and their sequence in ``clocks.rst``, and the pins in ``pinout.rst``.

Data path
---------

A frame enters on its link's LVDS pair, passes a DELAYF and an IDDRX2F in the link
domain (120 MHz, three cycles per crossing), and the receiver aligns it, assigns it to
a crossing and writes it, retimed to a fixed link cycle, into its eight-slot ring. The
array domain (100 MHz, five cycles per two crossings) reads all 36 rings at one
crossing offset, so every link's frame of one crossing comes out in the same slot.
Playback can replace the ring words, and spy records them. The demultiplexer gives 72
tower codes one crossing later, after taking off the pedestals that the pile-up level
unit (``pileup_level``, with the compare chains of ``pileup_hits``) chose from the
crossing's own words, on one chain per link (``pileup_subtract``). The seed stage, whose
kept compare takes a tower's below flag (``tower_compare``), turns them into two
normalized windows two crossings after that, and each window goes through its own network lane in six
crossings. Calibration and framing take two crossings, and the output ring hands the
frame to the right link domain, whose four ODDRX2F send it two crossings later.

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

Resources by unit
-----------------

The table gives what the synthesis of commit 15ac4da takes per unit, next to the
specification's estimates (``make synth``, then ``make unit-sizes``, in the release run
of ``runs/release-9.md``). LUT sites count a LUT4 as one, a CCU2C as two and a 16x4 LUT
RAM as six, as in ``flow/budget.txt``, and the 59,254 sites are 25,284 LUT4, 14,372
CCU2C and 871 LUT RAMs. RAMs are DP16KD block RAMs and multipliers are MULT18X18D. The
design also has 33,074 flip-flops.

=========================================  =========  ========  ====  ========  ===========  ========
Unit                                       LUT sites  Estimate  RAMs  Estimate  Multipliers  Estimate
=========================================  =========  ========  ====  ========  ===========  ========
Link receiver, training, demultiplexing    14,940     9,000     0     0         0            0
Playback and spy memory                    964        3,000     76    76        0            0
Tower builder, seed finder                 11,849     4,000     0     8         0            0
Network lane, both heads                   25,477     22,000    4     16        144          96
Calibration, energy code, output framing   843        2,500     0     4         2            4
Accept pipeline, readout                   1,354      3,500     15    16        0            0
Timing, clock loss, reset                  865        800       0     0         0            0
Host bus, registers, counters              2,670      3,000     0     2         0            0
No unit in the cell name                   292                  0               0
Total                                      59,254     47,800    95    122       146          100
=========================================  =========  ========  ====  ========  ===========  ========

The pile-up subtraction is counted in the tower builder and seed finder, including the
subtraction chains that sit inside the demultiplexer and the level's own word select.
That unit grows by 2,245 sites over release 1.1's 9,604 (db62522, same flow), against the
specification's allowance of 960, and takes no block RAM or multiplier. Part of the
growth is the demultiplexer's tower select, whose LUTs Yosys now names after the
subtraction's nets, and 543 sites came with the level's word select (c45242e) against
the synthesis of e5fedfe. Synthesized alone, the demultiplexer, the level and the seed
path grow by 1,262 sites (P6 of ``runs/pileup-ooc.md``, before that select), of which
the 36 subtraction chains take 576 and the 18 level compare chains 324. Either way the
allowance is not met. Against the synthesis of e5fedfe, the timing unit is 183 sites
larger and the host unit 125 smaller, while the sequencer gained only the unlock count
and the link clock watch and the VME slave its two catchers, so most of that is cells
named across the boundary. None of
these changes was traced to its cells.

A cell is given to a unit by the instance path at the start of its name. The parameter
store and loader are counted with the lanes, and the sequencer, the clock monitor, the
reset synchronizers and the phase probes with the timing unit. Yosys names a mapped cell
after one of its nets, so a cell at the edge of a unit can land in its neighbour, and
292 sites are named after top-level nets and have no unit (182 of them from Yosys's
own LUT mapping, 36 from the array timebase, 24 from the top level, 20 from the host's
top level). The rules are in ``flow/unit_sizes.py``.

The design is 11,449 sites (24%) over the estimates in all and takes 71% of the
device's 83,640 LUTs, inside the 75% ceiling of ``flow/budget.txt``. Three units carry
the excess. On the synthesis of commit 069fbdb, which had 254 sites fewer, the receivers
took 9,450 sites, their delay sweeps 2,392, the demultiplexer 1,553 and the alignment
rings 1,412, and the seed stage's window cutter 4,414, the seed finder 3,459 and the
tower builder 1,152. The lanes hold their weights in 582 LUT RAMs (3,492 sites) rather
than block RAMs, which is why they use 4 block RAMs (the parameter store's) against 16,
and each has 72 multipliers instantiated by hand against the 48 of the estimate.
Playback, calibration, readout and the host come in under their estimates.

Ring offsets
------------

The receiver tags the frame of link crossing ``n`` with ``n - 1`` minus its crossing
offset ``o`` (0 to 2) and writes it as soon as it is complete, at the link edge that
ends cycle 2 of crossing ``n + w``. A 12-bit frame whose start bit lies ``s`` bits into
window ``n`` ends in window ``n + 1`` for ``s`` up to 12, so ``w`` is 1, and only in
window ``n + 2`` for ``s`` from 13 on, so ``w`` is 2. The boundary gives ``s`` from 0 to
11 bits past itself, and tracking can move it two bits either way, so both cases occur.
The tag does not depend on ``w``, so a change of ``w`` moves no frame to another slot.
In the link PLL's time a frame with tag ``T`` is written at ``(T + o + w + 2) x 25 ns +
d``, where ``d`` is under one edge-clock period. The array registers the word that slot
``X = T + R`` presents at ``X x 25 ns`` or ``X x 25 ns + 5 ns`` in the array PLL's time,
and the two PLLs can be up to 12.5 ns apart either way.

- The latest write must come first: ``(R - o - w - 2) x 25 ns - 12.5 ns > d`` plus the
  RAM's write-to-output time and setup, so ``R >= o + w + 3``, which leaves about 5 ns.
- The next write into the slot (tag ``T + 8``, ``o = 0``, ``w = 1``) must come after the
  latest read: ``(11 - R) x 25 ns + d > 17.5 ns``, so ``R <= 10``.

The read offset must therefore be at least 3 plus the largest ``o + w`` of the links in
use, and at most 10. Tracking can move a start bit two bits either way after timing-in,
and a link whose ``s`` goes from 12 to 13 then writes a crossing later. The timing-in step
therefore takes ``w = 2`` for every link with ``s`` of 11 or more and sets the read
offset to 4 plus the largest offset, or 5 plus it when a link with the largest offset has
``s`` of 11 or more. With the boundary six bits from the arrival bit, ``s`` is 11 or more
for arrival bits 0 to 5 and 11. The register resets to 6, which is safe for every link
while the offsets are 0, and 7 is safe for offsets up to 2 whatever ``w``. The ring test
in ``sim/unit/link`` sweeps the phase between the PLLs from -12.4 to +12.4 ns with writes
at ``o + w`` of 1 to 3, and sees no miss at 6 and 7, and misses at 32 of 63 phases at 5.

The output ring is read two crossings after its write, in link cycle 1 of the crossing
before the frame leaves. Its slot is written by ``ea + 15`` ns into its crossing and read
at ``41.7 + el`` ns, with ``ea`` and ``el`` the array and link PLLs' phases, so the same
12.5 ns bound between the PLLs leaves 14.2 ns for the write and the read register's
setup.

A change of ``w`` comes only with a new start bit, at an alignment or at the end of a
wrap, and every frame of these is written invalid, so a tag that is written twice or
skipped at the change holds no valid word.

Arrival crossing
----------------

A frame carries the data of one bunch crossing and reaches the board some crossings
later, depending on the upstream boards and the cables (11 m of cable alone is about
two crossings). The crossing offsets only take out the differences between links, so
the lag of the earliest links is left, and the host measures it at timing-in and
writes it to ARRIVAL_LAG (``interface.rst``). The register counts from the bunch
crossing ``b`` that a frame carries to the crossing ``c = n + 1`` after the frame's own
crossing ``n`` (the window of its boundary) on a link with offset 0. That is the
crossing in which the receiver writes the frame into the ring, except for a frame that
is only complete a crossing later (``w = 2`` above).

The receiver tags the frame of crossing ``n`` with ``n - 1`` minus its offset, so an
offset-0 link gives it the tag ``c - 2``. Slot ``X`` presents the frames tagged ``X -
R``, which carry crossing ``X - R + 2 - ARRIVAL_LAG``. The board therefore gives the
data of slot ``X`` the bunch crossing ``X - L``, with

``L = R + ARRIVAL_LAG - 2``

Which window a frame falls into depends on where the boundary sits. With the
boundary on the bunch-clock edge as the link sees it, ``n`` is the crossing in which
the start bit reaches the pin, and with the boundary six bits from the arrival bit
it can be one crossing either side of that. Timing-in measures the board's own count,
so the boundary does not matter as long as it is not moved afterwards. A frame that
reaches its pin in the crossing that it carries has an ARRIVAL_LAG of 0 to 2, and the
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
presents the frames tagged 995, of crossing 996 and written in crossing 997 (or 998 with
``w = 2``), which carry crossing 993.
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
Pins to aligned word read from the ring, latest link              3 or 4     7.5 or 10
Link crossing offset allowance (offsets 0 to 2)                   2          5
Demultiplexer                                                     1          2 or 3
Tower builder, 2x2 sums, local maximum, top-two sort, window cut  2          5
Network lane                                                      6          15
Calibration, energy code, framing                                 2          5
Output ring, serializer, pins                                     2          5
Total                                                             18 or 19   45 or 47.5
================================================================  =========  ============

The first step depends on the arrival phase of the latest link. A frame whose start bit
reaches its pin in crossing ``P`` is complete by the end of window ``P + 1`` and takes
3 crossings, unless the link's window ``P + 1`` has already begun when the start bit
arrives and the start bit falls on its bit 1 or later. The frame then ends in window
``P + 2`` and the step takes 4 crossings. It also takes 4 at arrival bits 11 and 0,
where the read offset keeps a crossing for two bits of drift (``Ring offsets`` above).
How far a link's windows lead the bunch-clock edge at its pin depends on the link PLL's
phase and the delay tap, so these phases are given by their arrival bits and not by a
time.

With ``d`` the number of crossings from the pin crossing of the earliest link to that
of the latest link, the latency from the earliest link is therefore ``17 + d``
crossings, or ``18 + d`` where the latest links arrive at bits 11, 0 or 1. Timing-in
sets the read offset to the least value that stays safe under that drift, so the
allowance is only spent when a link needs it. With every link at one arrival phase the
largest offset equals ``d``, and the board gives 17, 18 and 19 crossings for largest
offsets of 0, 1 and 2 at arrival bits 2 to 10, and 18, 19 and 20 at bits 11, 0 and 1.
The read offset is 4, 5 and 6 at bits 6 to 10, and 5, 6 and 7 at the other bits, where
at bits 2 to 5 the frames belong to the crossing before their pin crossing. A read
offset above the rule adds its excess to the latency, so the register's reset value of
6 costs up to two crossings until timing-in has run.

The top-level testbench's short set on the RTL of commit f2b0ff4 measured, from the
earliest link, 17 crossings in ``r1`` (every link at one of five phases, boundaries on
the bunch-clock edge, read offset 4) and 18 at its 20 ns phase, whose start bits lie late
in their window (read offset 5), 18 with links at random phases over one crossing
(``sequence`` and the other scenarios on that cabling, read offset 6), and 19 with the
cable skews of ``r3`` and ``wrap`` (read offset 7), identical in every pass of a run.
``latency-phase``, with links one and two crossings behind the earliest at 13 arrival
phases, gave 19 crossings at ten of them and 20 with the earliest links at 20.28, 22.36
and 24.45 ns (arrival bits 11, 0 and 1, read offset 7). ``bit-step`` moves the start
bits of the links of offset 2 two bits later after timing-in, and the board keeps 20
crossings and every word.

The latency depends only on the arrival phases and the cabling, and is the same after
every reset, relock and retraining that keeps them, because the tag of a frame follows
from its boundary alone.

Overlap
-------

A board's core of 4 x 4 towers holds three seed rows and three seed columns, since a
seed is a 2x2 window wholly inside the core. With boards placed every three towers in
each direction, neighbouring cores overlap by one tower, and every 2x2 window of the
detector lies inside exactly one board's seed range.
