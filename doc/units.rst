Units and their interfaces
==========================

This page fixes the module boundaries, the clock and reset of every port, and the
crossing-slot convention that the array-domain units share. Bit formats are in
``formats.rst``.

Top level
---------

The top level ``tau_top`` has these ports. Their pins, banks and I/O standards are in
``pinout.rst``.

=====================  ======  =====  ========  =====================================
Port                   Dir.    Width  Bank      Use
=====================  ======  =====  ========  =====================================
``clk_bunch``          in      1      0         bunch clock, PCLK pin, LVCMOS33
``clk_osc``            in      1      1         local oscillator, PCLK pin, LVCMOS33
``lnk_l``              in      18     6         input pairs 0 to 17, LVDS25
``lnk_r``              in      18     3         input pairs 18 to 35, LVDS25
``out_p``              out     4      3         output pairs 0 to 3, LVDS25 on A/B pins
``l1a``, ``bcr``       in      1      0         accept and bunch-counter reset
``vme_a``              in      23     0         VME address A23 to A1
``vme_ds0_n``          in      1      0         data strobe
``vme_write_n``        in      1      0         write
``vme_sysreset_n``     in      1      0         system reset
``vme_dtack_n``        out     1      0         acknowledge, driven low or released
``vme_buf_dir``        out     1      0         data buffer direction, high drives the bus
``vme_buf_oe_n``       out     1      0         data buffer enable
``vme_d``              inout   16     1         VME data D15 to D0
``ro_d``               out     20     1         readout frame
``ro_dav``             out     1      1         data available
``ro_strobe``          out     1      1         readout strobe (bunch clock)
``ga_slot``            in      5      4         geographic slot number
``ga_crate``           in      4      4         geographic crate number
``led``                out     5      4         status LEDs
=====================  ======  =====  ========  =====================================

Clock domains
-------------

The five clock domains are ``b`` (bunch clock, 40 MHz), ``o`` (oscillator, 40 MHz),
``ll`` and ``lr`` (left and right link clocks, 120 MHz) and ``a`` (array clock, 100 MHz),
with the resets ``rst_b``, ``rst_osc``, ``rst_ll``, ``rst_lr`` and ``rst_a``. Their
sources, phases and resets, the crossing counters ``xcnt``, ``bcn`` and ``xnum`` and the
start that loads them are in ``clocks.rst``.

Array-domain crossing slots
---------------------------

The array clock has five cycles per two crossings. The array timebase gives every
array-domain unit the phase ``aph`` (0 to 4) and ``xnum``. An even crossing owns
phases 0 to 2 and an odd crossing owns phases 3 and 4. ``xstart`` is high in phases
0 and 3 and ``xlast`` in phases 2 and 4.

A per-crossing port changes only at the clock edge that ends a cycle with ``xlast``
high, so its value is stable for the whole slot of the next crossing. A unit with a
latency of one crossing samples its inputs in slot ``k`` and presents the result in
slot ``k+1``. Because a slot can be two cycles long, a unit that takes one crossing
must finish in two cycles, and nothing relies on a multicycle path.

====================  =====  ===================================================
Signal                Width  Meaning
====================  =====  ===================================================
``aph``               3      array phase, 0 to 4
``xstart``            1      first cycle of a crossing slot
``xlast``             1      last cycle of a crossing slot
``xnum``              12     crossing count of the current slot
``bcn``               12     bunch-crossing number of the current slot
``arun``              1      timebase started and array domain out of reset
====================  =====  ===================================================

Data path ports
---------------

All widths are in bits. A port written ``[N x W]`` is a flat vector of ``N`` fields
of ``W`` bits, field 0 in the low bits.

==================  ======================================  ===========================
Unit (module)       Inputs                                  Outputs
==================  ======================================  ===========================
``link_rx`` (36)    pin from its DELAYF and IDDRX2F,        ring write: ``we``,
link domain         boundary (4), offset (2), enable,       ``waddr`` (3), ``wdata``
                    retrain value (4)                       (15), status
``link_ring`` (36)  ring write (link domain),               ``word`` (10), ``ok``, tag
ring                read offset (3, array domain)           error, per crossing
``playspy``         36 words and ``ok`` flags, output       36 words and ``ok`` flags
array               frame, host memory ports                (played back or live)
``demux``           36 words and ``ok`` flags, the held     ``code [72 x 8]``, ``below``
array               crossing's pedestals ``[12 x 4]``       ``[72]``, parity errors, one
                                                            crossing later
``pileup_level``    36 words and ``ok`` flags, PILEUP,      bank, level and bin of the
array               PU_LEVEL, edges, active bank,           crossing at its slot's end,
                    pedestal writes                         its pedestals ``[12 x 4]``
                                                            through the next slot
``seed_path``       ``code [72 x 8]``, ``below [72]``,      ``win0``, ``win1``,
array               bank of the codes' crossing, tower      overflow, two crossings
                    thresholds ``[72 x 12]``, seed          later
                    threshold (15)
``lane`` (2)        ``win`` (valid, pos 4, bank in 4        ``res`` (valid, pos 4, bank,
                    copies, sh 3, ``x [32 x 6]``)           sh 3, ``yid`` 18, ``ye`` 18)
``calib_frame``     ``res0``, ``res1``, overflow,           ``frame`` (40), ``fvalid``
                    thresholds and calibration per bank
``out_ring``        ``frame`` (array), read in ``lr``       to ``out_tx``
``out_tx`` (4)      12-bit frame per crossing (``lr``)      ODDRX2F data
==================  ======================================  ===========================

The window's ``x`` is flattened as ``x[16 l + 4 r + c]``.
The window cutter computes ``sh`` and ``x`` (formats.rst), so the lane starts from
6-bit inputs.

Seed stage
----------

``seed_path`` holds the tower builder, the seed finder and the window cutter. It
takes the codes of slot ``k`` and presents the windows of that crossing for the whole
of slot ``k+2``. Two slots always hold five array cycles, and the stage is a pipeline
of five one-cycle steps that run in every cycle, so the windows are ready at the end of
slot ``k+1`` whether slot ``k`` has two cycles or three. Only the held codes, which load
at the end of slot ``k``, and the windows, which load at the end of slot ``k+1``,
follow the slots.

=====  ===============================================================================
Cycle  Work
=====  ===============================================================================
1      codes registered
2      6+2 decode, threshold compares, layer sums and the ORs of energy bits 11 to 6
       over row pairs, codes and kept flags held at the end of slot ``k``
3      2x2 sums, neighbour, ranking and seed threshold compares, shift of each position
4      local maxima, top two and overflow, group windows cut at their winners
5      each window row picks one group window and normalizes it, windows loaded
=====  ===============================================================================

Neighbouring positions are never both local maxima, so the nine positions fall into
four groups of mutual neighbours, {0, 1, 3, 4}, {2, 5}, {6, 7} and {8}, each with at
most one maximum. Which position of a group wins under the tie rule depends only on
the neighbour compares, so in cycle 4 the window of each group is cut at its winner
while the ranking is still being worked out, and in cycle 5 a candidate chooses
between four windows. For example, with a maximum at position 5 the group {2, 5} is
cut one row down from position 2, and the candidate that holds position 5 takes that
window. An empty candidate takes none, which gives zero codes, ``sh`` 0 and ``x`` 0.

Towers that were not kept are cleared inside the carry chains of the layer sums, in
the shift ORs and when a window is cut, so the held codes themselves are raw and carry
a kept flag each. A tower that its pedestal took below zero arrives with its ``below``
flag set and is simply not kept (see below).

Every compare of the stage (tower thresholds, neighbours, ranks and the seed threshold)
is one carry chain built from CCU2C cells in ``seed_compare.v``, whose last half gives
the result as its sum. The result then goes straight to a flip-flop or to the chain of
a layer sum, without the feed-out cell and LUT that yosys puts after its own compares.

Pile-up subtraction
~~~~~~~~~~~~~~~~~~~

The pedestals of crossing ``n`` must be in place when the demultiplexer gives that
crossing's towers, one slot after its words. ``pileup_level`` therefore finds the bin
in the slot that presents the words (slot ``k``), which has two or three cycles, and
every step runs in every cycle on words that hold for the whole slot:

=====  ===============================================================================
Cycle  Work
=====  ===============================================================================
1      per link, the code compared with PU_LEVEL on one carry chain and the parity
       checked beside it, then the hits counted in groups of four links and those
       counts summed over three groups of twelve links, registered
2      the three group sums added to the level, the bin read from a 64-entry table at
       the level
=====  ===============================================================================

At the end of the slot the bin, the bank, the enable and the level (for PU_STAT) are
registered, so bank and enable are sampled once per crossing. A three-cycle slot
repeats cycle 1 on the same words. Through slot ``k+1`` the twelve pedestal LUT RAMs
are read at the registered ``{bank, bin}``, and the reads, forced to zero when the
registered enable is clear, go straight to the subtraction chains of the
demultiplexer. The pedestal read therefore sits in front of the chains in slot
``k+1`` rather than at the end of slot ``k``, beside the ring words' own longer path
into the same chains. The bin table holds the bin of every level from 0 to 63 and is
rewritten from the edges one entry per cycle, so the edge compares stay out of the
slot and a change of the edges is complete 64 cycles after it reaches the array
domain.

In slot ``k+1`` the demultiplexer subtracts the pedestal of each link's layer and eta
row from the held word and from the new word, each on its own part of one carry chain
per link, before it selects towers A and B, while the decode of the pairing still
works on the raw codes. The chain adds ``~m`` and the pedestal gated by ``s == 0``, so
the inverted sum is ``m - P`` and its carry out is the ``below`` flag. The code goes
into the tower builder's entry register with its flag, and the flag raises the top bit
of the tower's threshold in the kept compare's last half, so a tower below its
pedestal is never kept and every unit after it clears it as it clears any tower that
is not kept. A tower that ends at ``m' = 0`` has the value 0 and is not kept either.
Layer sums, compares and windows are unchanged.

The bank that addressed the pedestals travels with the codes and is registered at the
end of slot ``k+1``, where the window cutter takes it for the bank stamp, so a
crossing is subtracted, run and calibrated on one bank.

Link training
-------------

Each ``link_side`` holds its 18 ``link_rx`` and one ``link_sweep``, which trains and
tracks all of them (the eye and drift figures are in ``timing.rst``). The sweep moves
every waiting receiver through the 128 taps together, four windows to settle and
``SCAN_FRAMES`` (8) to check at each tap, so a sweep takes 1,536 crossings (38.4 us).
It then serves one receiver at a time for the seek, the bit slip, the measurements
and the wraps. Its control acts once per crossing, at the end of link cycle 1, on flops
loaded at the end of cycle 0: the served receiver's mode and frame check, and a plan
made from its own registers. Its writes reach the receiver at the end of cycle 2, so
nothing the receiver's frame selection or ring write uses changes in mid-crossing.

============================================  =============================================
Signal                                        Timing at the receiver
============================================  =============================================
``command``, ``command_expect``,              high or valid in link cycle 2 only, taken at
``command_mode``, ``command_position``,       its end when the receiver is still in
``new_position``, ``command_start``,          ``command_expect`` (``group_start`` when it
``new_start``, ``group_start``                waits)
``selected``, ``probe_armed``,                change only at the end of cycle 2
``group_moving``, ``verify_count``
``scan_first``                                changes only at the end of cycle 1 while the
                                              timebase runs, taken at the crossing edge
``line_move``, ``line_direction``             MOVE is high for one cycle at a time and never
                                              in cycle 2, DIRECTION changes only while MOVE
                                              is low, and the selected receiver's DELAYF
                                              follows a cycle later
``mode``, ``violation`` (from the receiver)   taken by the sweep at the end of cycle 0
``clean`` (from the receiver)                 taken by the sweep at the end of cycle 1 of
                                              the last window of each tap
============================================  =============================================

A tracking receiver keeps its half eye, the drift tick of its last fix, its slip
position, start bit, tap and next measurement side in the controller's visit RAM. A
visit wraps the line when the tap is within ``WRAP_MARGIN`` (22) of an end, makes a
measurement when one is due, and otherwise hands the receiver back at once. The side
counts drift ticks of ``DRIFT_TICK`` (8,000) crossings, and a measurement is due once
``h - MEASURE_MARGIN`` ticks have passed since the fix (the rule and its figures are
in ``timing.rst``). While the controller has a receiver in a measurement it holds
``probe_armed`` for it, and the receiver writes every frame invalid from the crossing
in which it sees ``probe_armed`` until four crossings after it falls. The four
crossings cover a frame's way from the pin through the gearing and the retiming
registers to its write, two to three crossings. Only framing errors at the centre
count towards the four in a row that lose the link, while the error count
(``LINK_ERR``) also takes the frames with errors that a measurement meets at an edge.

Crossing window
~~~~~~~~~~~~~~~

With WINDOW_LEN above 0 (``interface.rst``) the controller starts measurements and
wraps only where every frame they write invalid belongs to a crossing of the window.
The window is counted in the crossing numbers that the data carry, as the slice buffer
counts them, so a frame that a receiver with crossing offset ``o`` writes in link
crossing ``w`` belongs to crossing ``bcn(w) - o - ARRIVAL_LAG`` (modulo 3,564), or one
less where the receiver's start bit lies 13 bits or more into its window and each frame
is written a crossing later (``design.rst``, Ring offsets). For
this the link timebase keeps its own ``bcn``, loaded by the start as the array's is,
and each side gets a copy of ARRIVAL_LAG with its settings.

A start in link crossing ``c`` writes invalid from crossing ``c + 1`` on, for at most
``2h + 14`` crossings for a measurement (out to ``h + 8``, back by ``h + 2`` after an
edge met at the far end, and the four crossings after ``probe_armed`` falls) and at
most 104 for a wrap (83 taps, the settling, 16 frames checked and the four crossings). The
controller starts a measurement only if the place of the frame of ``c + 1`` in the
window, plus ``2h + 14``, is at most the window's length, and a wrap only if that
place plus 106 is. For example, with the default window (3,445 to 3,563, 119
crossings), ARRIVAL_LAG 3 and offset 1, a receiver with ``h`` = 36 can start in link
crossings whose ``bcn`` is 3,448 to 3,481, and one with ``h`` = 52 only at 3,448 and
3,449.
Its flags for crossing ``c`` are worked out in a pipeline from the ``bcn`` of crossing
``c - 2`` and the served receiver's offset and half eye. For four crossings after any
change of the window, ARRIVAL_LAG or a link offset no start is made, because the
pipeline is then settling.

In window mode the side measures its receivers in a fixed round robin, one per window.
When the window comes within six crossings the turn either stays or moves on to the
next receiver, and the controller then goes straight to the turn's receiver. If it is
tracking, it is measured whether or not it is due, or wrapped if its tap is near an
end. It waits in the controller for up to 12 crossings for the window to begin, and if
its run no longer fits it is handed back. Receivers in training are served as before,
in any crossing, since their frames are invalid anyway, and they take precedence.
After a reset the first window belongs to receiver 0.

The turn moves on only once the controller has started a measurement of the turn's
receiver, or has found it out of tracking, since a receiver in training gets a fresh
fix from its sweep. A turn taken by a wrap, by a start that no longer fits, by the
controller training another receiver or by a stopped timebase stays with the same
receiver for the next window. Otherwise the wrapped receiver would go a whole extra
round without a fix, 16 taps of drift against the budgeted half eye of 17. A receiver
whose measurement cannot fit even from the window's first crossing (``2h + 14`` above
WINDOW_LEN) is passed over, so that a short window does not hold the round robin on
it.

A run open at a line end is kept with the half eye of the nearer of its closed edge
and the line end, seen from the centre (``timing.rst``). If the run is longer than
``HALF_EYE``, a measurement of such a receiver that meets no edge is a fix, and its
half eye becomes the distance it reached, ``h + 8``, up to ``HALF_LIMIT`` (52, so that
``2h + 14`` still fits the default window). Every other receiver keeps its half eye and
stays due after such a measurement, because on an eye of known width that result means
the eye has moved and the other side must be measured next. Without a window
(WINDOW_LEN 0) the controller works as in release 1.1 apart from these two rules for
runs open at a line end.

The plan relies on the timebase's count of link cycles: the control's cycle always
comes two cycles after a cycle 2, because ``lcyc`` only restarts early when the link
clock slips, and the timebase stops then. ``tb_link_rx`` checks the cycle of every
pulse and change from the sweep in the table.

Latency budget
--------------

The pin-to-pin latency is counted in crossings from the crossing in which a link's
start bit reaches its pin to the crossing in which the output frame's start bit
leaves its pin, and must be at most 20 for the earliest link. Each step below is a
whole number of crossing slots.

================================================================  =========
Step                                                              Crossings
================================================================  =========
Pins to aligned word read from the ring, latest link              3 or 4
Link crossing offset allowance (offsets 0 to 2)                   2
Demultiplexer                                                     1
Tower builder, 2x2 sums, local maximum, top-two sort, window cut  2
Network lane (15 array cycles from its first issue)               6
Calibration, energy code, framing                                 2
Output ring, serializer, pins                                     2
Total                                                             18 or 19
================================================================  =========

The lane was planned at five crossings (12 array cycles). Its stages take two cycles
per candidate, one per step, which gives 15 cycles and a sixth crossing. The output ring
gives that crossing back, since it is read two crossings after its write where the plan
had three, so the total is 19 at most and reaches the specification's limit of 20 only
with arrival bits 11, 0 or 1 (``design.rst``, Latency, where the measured figures are). The pile-up subtraction adds no step, because its level is
counted in the slot in which the demultiplexer already holds the words and the
subtraction sits in the demultiplexer's own slot.

A link's crossing offset is subtracted from its arrival crossing to give the
frame's tag. A link with a long cable, whose frames arrive late, gets the larger
offset, and the frames of the earliest links wait longest in the ring, which is why
the offset allowance counts against the earliest link. The ring has eight slots and a 4-bit
tag.

Host side
---------

All host registers live in the oscillator domain. The settings of each fast domain
are held once, in a settings unit that the register file writes and reads back one
register at a time. The unit's registers are the oscillator-side source of
``cfg_sync``, which copies the whole vector into the fast domain at a crossing
boundary whenever it changes and again every time the fast domain leaves reset, so
settings survive a domain reset. Status goes the other way. ``stat_sync`` keeps
refreshing an oscillator-domain copy of the array and bunch status vectors, and
``stat_words`` brings each link side's status over one 16-bit register word at a time
into a small memory that the register file reads. Host memories (parameter staging,
playback, spy) are block RAMs with one port in the oscillator domain and one in the
fast domain. A host access therefore never waits for a fast domain.

========================  ===============================================================
Module                    Ports
========================  ===============================================================
``reset_sync``            ``clk``, ``arst`` in, ``rst`` out
``sync_bit``              ``clk``, ``d`` in, ``q`` out (two flops, ``ASYNC_REG``)
``cfg_sync #(W)``         ``clk_o``, ``rst_o``, ``cfg_o [W]``, ``send_o`` in, ``busy_o``
                          out; ``clk_f``, ``rst_f``, ``load_f`` (the crossing boundary,
                          for example ``xlast``), ``cfg_f [W]``, ``cfg_valid_f``
``stat_sync #(W)``        ``clk_f``, ``rst_f``, ``stat_f [W]``; ``clk_o``, ``rst_o``,
                          ``stat_o [W]``, ``stat_fresh_o``
``stat_words #(WORDS)``   ``clk_f``, ``rst_f``, ``stat_f [WORDS x 16]``; ``clk_o``,
                          ``rst_o``, ``rd_addr`` in, ``rd_data [16]`` out
``link_settings``,        oscillator side ``wr_en``, ``wr_offset``, ``wr_data``,
``array_settings``,       ``rd_offset`` in, ``rd_data`` out, ``waiting`` out; the
``bunch_settings``        fast-domain end of their ``cfg_sync``
========================  ===============================================================

Settings crossing
~~~~~~~~~~~~~~~~~

The owner of ``cfg_o`` may change it only in a cycle in which ``busy_o`` is low, and
raises ``send_o`` in that cycle. ``cfg_sync`` then toggles its request, and ``busy_o``
stays high until the fast side's answer is back through two flops. The fast side takes
``cfg_o`` at the first ``load_f`` after the request, so it always takes a value that
has stood still since the request and stays still until after the answer.

A host write leaves the register file one cycle after its request and goes into the
unit's one-entry buffer. The unit applies it at the next edge at which no copy is in
flight, so a write is in place from the fourth cycle after its request when nothing
else is moving. A copy that is in flight ends within

``R = (3 + L) Pf + 4 Po``

after the edge that launched it, with ``Pf`` the fast clock period, ``L`` the longest
distance between two ``load_f`` in fast cycles and ``Po`` = 25 ns. The three fast
cycles and the four oscillator cycles cover the two flops on each side, one of them
resolving late, and the cycle in which the unit sees the answer.

==================  =======  ===  ============================
Domain              ``Pf``   L    R
==================  =======  ===  ============================
``ll``, ``lr``      8.3 ns   3    150 ns, 6 oscillator cycles
``a``               10 ns    3    160 ns, 7 oscillator cycles
``b``               25 ns    1    200 ns, 8 oscillator cycles
==================  =======  ===  ============================

The VME slave cannot start requests closer than nine cycles apart. After a write's
request cycle ``T1`` it waits two cycles for the answer, drives DTACK* from ``T4``,
needs two samples of DS0* high (``T7``), goes idle at ``T8`` and needs two samples of
DS0* low again before the next request, which therefore comes at ``T10`` at the
earliest. A master that waits for DTACK* to be released, as the bus requires, starts
two cycles later still.

Counting edges so that edge ``n`` begins ``Tn``, a write can be applied from edge 4
on, and any copy that it finds in flight was launched at edge 3 at the latest, since
one launched later would have carried the write. On a link side R is 6 cycles, so
every write is applied by edge 9, whatever launched the copy before it (a host write
or the sequencer's retrain). In the array and bunch domains only the host's writes
launch copies while the domain is up, because the preset load and the copy after a
reset end before the domain comes up. A write applied at edge 4 has its copy over by
edge 4 + R, at most edge 12, which is edge 3 of the next write, so every write there
is applied at edge 4. Either way a write is in place before the next access reaches
the register file at ``T10``, so that access reads the new value and finds the buffer
empty. ``tb_host`` asserts this on every request, with writes spaced nine cycles apart
behind a retrain among them.

If a fast clock stops with a copy in flight, ``busy_o`` stays high until the
sequencer notices and resets the domain. A second write then waits in the buffer,
``waiting`` is high, and the register file treats the domain as down for every access
meanwhile (reads give 0xDEAD, writes are dropped and counted). The waiting write is
applied when the copy ends or the domain is reset.

Link status words
~~~~~~~~~~~~~~~~~

``stat_words`` takes word after word of ``stat_f`` in the fast domain, in a loop over
all ``WORDS``, and sends each with its index through a toggle handshake. The word and
the index stay in their registers until the answer is back, and the oscillator side
writes the word into its memory when the request arrives. Each word is taken in one
fast cycle, so it is consistent in itself, but two words can be from different times.
The link sides use 37 words, at the register offsets less 0x40: word ``2n`` is
LINK_STAT and word ``2n + 1`` LINK_ERR of link ``n``, and word 36 is SIDE_STAT.

One word takes at most ``4 Po + 4 Pf`` (133 ns with the link clock) from the fast side
taking it to the fast side taking the next, and the memory is written within ``4 Po``
of the take. A status change made just after its word was taken is therefore in the
register within 37 x 133 + 100 ns, which is 5.1 us. In simulation the loop takes
2.4 to 2.8 us. A reset of either domain clears both ends and a flag, and the words
read as 0 until the loop has written word 36 again.

Configuration and status fields
-------------------------------

The register map in ``interface.rst`` places these fields. Each fast domain's
fields are concatenated in this order, first field in the low bits.

================  =====================================================================
Domain            Configuration (oscillator to fast domain)
================  =====================================================================
``ll``, ``lr``    per link (18): enable 1, boundary 4, offset 2; per side: retrain 4,
                  auto-train 1, window start 12, window length 12, arrival lag 6
``a``             ring read offset 3, seed threshold 15, tower thresholds ``[72 x 12]``,
                  active bank 1, load command 8 (sequence 4, target bank 1, source 3:
                  0 staging, 4 to 7 preset 0 to 3), playback mode 2, spy mode 2,
                  playback and spy start crossing 12, no parameter set 1,
                  arrival lag 6, pile-up enable 1, word level 6, edges 1 to 7 (6 each)
``b``             readout enable 1, accept latency 8, slice count 3, slice offset 3
================  =====================================================================

================  =====================================================================
Domain            Status (fast domain to oscillator)
================  =====================================================================
``ll``, ``lr``    per link (18): aligned 1, training 1, guard 1, arrival bit 4, delay
                  tap 7, error count 16; per side: divider phase 1
``a``             tag errors 16, parity errors 16, swap done 1, active bank 1, load done
                  sequence 4, load busy 1, overflow count 16, spy done 1, timebase
                  running 1, bunch crossing of spy entry 0 12, level 6, bin 3
``b``             accepts 20, events 20, header-only events 16, queue level 5, readout
                  busy 1
================  =====================================================================

Test vectors
------------

The model writes each test case into its own folder under ``tests/cases/``, and
lists the cases in ``tests/cases/index.txt``. Every file starts with one comment line
(``#``) saying that it is generated and by what. All numbers are hexadecimal unless a
key says otherwise, and crossing 0 is the first crossing of ``links.txt``.

=======================  ==============================================================
File                     Content
=======================  ==============================================================
``config.txt``           ``key value`` lines (decimal): ``preset``, ``first_bcn`` (the
                         ``bcn`` of crossing 0), ``seed_threshold``, ``slice_count``,
                         ``slice_offset``, ``accept_latency``, and ``tower_threshold t v``
                         lines for non-zero tower thresholds
``params.txt``           the active parameter set, 336 lines of four digits, present only
                         when the case does not run on a preset
``links.txt``            one line per crossing, 36 words of three digits (``d9`` to ``d0``
                         of links 0 to 35)
``expect_frames.txt``    one line per crossing, the four output words (``d9`` to ``d0`` of
                         pairs 0 to 3) of that crossing
``accepts.txt``          one line per accept, the accepted crossing (decimal)
``expect_readout.txt``   one line per readout frame with the data-available flag high, five
                         digits
=======================  ==============================================================
