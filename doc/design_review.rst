Design review
=============

The plan was reviewed twice before the design work, each time by reviewers who had
no part in it and got only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. Every fault below was
fixed in the plan before the RTL was written, and no requirement was eased. The last
column names the test or run that covers the case, and says so where it has not run
or has not passed yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A link whose start bit arrives 12.5 ns into crossing n is aligned at 52 to
       60 ns, but the array reads its slot from 50 ns and gets crossing n-4 or a torn
       frame.
     - High
     - Every frame is retimed to a fixed link cycle of its crossing, and the ring's
       read offset is derived from the latest write, the gearing, one array cycle and
       the phase error (``link_ring.v`` gives the derivation).
     - Top-level testbench scenario ``r1``: the arrival phase stepped over a whole
       crossing on every link, bit-exact output and one latency at every phase.
   * - R2
     - Tower B alone in crossing n, sent with the flag clear, is decoded as tower A
       and the seed moves by one tower.
     - High
     - The lossless four-rule encoding of ``formats.rst``, decoded with one word of
       context.
     - Model tests ``test_link.py`` (every legal row of the table), the demultiplexer
       unit test in ``sim/unit/link``, and the case ``mux_patterns`` in the top-level
       testbench (scenario ``r2``).
   * - R3
     - Links arriving 10 ns and 15 ns after the edge get boundaries on either side of
       the wrap, so one cluster is split over two crossings.
     - High
     - A per-link crossing offset, set in a timing-in step and kept across relocks,
       on top of the per-link phase boundary.
     - Top-level testbench scenario ``r3``: skews over one crossing, timing-in through
       the host bus, then bit-exact output.
   * - R4
     - The start between the two PLLs can be caught on either edge, because their
       reference routes differ by about the launch delay.
     - High
     - Each fast domain captures the start on the falling edge of its PLL's 40 MHz
       output, half a crossing after the launch, and retimes it in its own PLL.
     - Top-level testbench scenario ``relock-fixed`` (phase errors fixed from
       power-up, the array PLL 11.5 ns either side of the link PLL), and the start
       paths in the crossing report of the full run. Scenario ``relock``, which moves
       each PLL's phase by up to 23 ns at a relock, fails on two relocks in five and
       is a listed miss in the README.
   * - R5
     - A swap at crossing k gives the candidate of k-3 its convolution on bank 0 and
       its dense layer and calibration on bank 1.
     - Medium
     - The window cutter stamps each candidate with the bank, every stage selects by
       the stamp, and a load into a bank waits for swap done.
     - Lane unit test (swap in mid-traffic, every candidate against exactly one set),
       top-level testbench scenario ``swap``.
   * - R6
     - An array-domain reset alone restarts its counter off the others, a runt pulse
       slips one PLL, and a writer reset leaves stale slots.
     - High
     - Ring slots carry a 4-bit tag checked by the reader, counters are loaded only by
       the start, and any fast-domain reset or lost lock runs the full resume.
     - Top-level testbench scenarios ``resets`` and ``glitch``.
   * - R7
     - During a clock outage a read of a link counter never gets DTACK*, and a late
       acknowledge is taken for another cycle.
     - High
     - Registers live in the oscillator domain, accesses to a domain in reset
       complete at once (0xDEAD or a counted drop), every access is acknowledged
       within 14 cycles, and a sequence bit discards late acknowledges.
     - ``sim/unit/ctrl`` tests ``tb_vme`` and ``tb_host`` (first-cycle accesses after
       each reset), top-level testbench scenarios ``clockloss`` and ``resets``.
   * - R8
     - CLKDIVF starts on either edge, so output frames move by 2 UI between relocks.
     - High
     - The link timebase measures the divider phase and the sequencer resets the
       divider until it is the chosen one.
     - ``sim/unit/ctrl`` test ``tb_host`` (divider retries), top-level testbench
       scenario ``relock-fixed`` with dividers starting on alternate edges (see R4).
   * - R9
     - A reset mid-event clears only the write side of the readout FIFO, and accepts
       during the resume vanish.
     - Medium
     - Both sides are cleared together, and every accept that cannot get its slices
       gives a header-only event with an error flag.
     - ``sim/unit/daq`` test ``tb_readout`` (burst past the queue, array reset
       mid-copy, event count).
   * - R10
     - 544 LUT multipliers need about 29,400 LUTs, not the 22,000 estimated.
     - High
     - The lanes use the DSPs hard, two products per MULT18X18D, and LUT multipliers
       for the rest.
     - ``runs/lane-ooc.md`` (counts of one lane out of context) and the CI synthesis
       check against ``flow/budget.txt``.
   * - R11
     - Sixteen block RAMs give at most 576 of the 1,900 weight bits needed per cycle.
     - High
     - Both banks in distributed RAM beside each multiplier group, one copy per lane.
     - ``runs/lane-ooc.md``.
   * - R12
     - Default synthesis maps all 644 products into MULT18X18D against 156 sites.
     - Medium
     - Synthesis with ``-nodsp``, MULT18X18D instantiated by hand, and a CI check of
       the DSP and LUT counts.
     - CI step ``synth`` (``flow/check_synth.py``), and the planted fault that drops
       ``-nodsp``.
   * - R13
     - With the input fix the latency table reached 20 crossings with no reserve.
     - High
     - The table of ``units.rst``. The lane could not be held to five crossings at
       the clock rate and takes six, so the total is 20 with no reserve.
     - Pin-to-pin latency measured by the top-level testbench in every scenario
       (20 crossings from the earliest link).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 30

   * - Row
     - Failing case
     - Fix
     - Covered by
   * - S1
     - A four-slot ring cannot hold a link offset of three crossings over the whole
       phase range, and the latency table left the offset out, so the earliest link
       saw 21 crossings.
     - Eight slots with a 4-bit tag, offsets limited to 0 to 2, and a two-crossing
       offset allowance in the latency table (20 in total with the six-crossing lane).
     - Derivation in ``link_ring.v``, top-level testbench scenario ``r3``.
   * - S2
     - After the bunch clock returns, LOCK never falls at equal frequency, so the start
       is issued while the PLLs still pull in and the board settles one crossing off
       with no error.
     - Both PLLs are held in reset across every reference switch, and LOCK must stay
       high for a set time before the phase set and the start.
     - ``sim/unit/ctrl`` test ``tb_host`` with a LOCK that never falls, top-level
       testbench scenario ``clockloss``.
   * - S3
     - Clearing the readout FIFO after a reset loses queued events, or hangs when an
       event is half copied.
     - Unfinished accepts stay listed in the bunch domain; after a reset the current
       event is padded and flagged, and each remaining accept gives a header-only
       error event.
     - ``sim/unit/daq`` test ``tb_readout`` (array reset mid-copy).
   * - S4
     - After a domain reset nothing resends the host's settings, and a preset copy
       missed at power-up is never repeated.
     - ``cfg_sync`` resends every configuration vector when its domain leaves reset,
       and the sequencer repeats the preset load until it completes.
     - ``sim/unit/ctrl`` tests ``tb_sync`` and ``tb_host``, top-level testbench
       scenario ``clockloss`` with settings that differ from the defaults.
   * - S5
     - A stopped link leaves its last frame in the ring, and it passes the tag check
       every eighth crossing.
     - An unaligned, disabled or reset receiver writes a zero frame marked invalid
       with the current tag every crossing, and invalid frames never count as tag
       errors.
     - ``sim/unit/link`` receiver test, top-level testbench scenario ``resets``.

Changes after the reviews
-------------------------

Later changes to the architecture were reviewed in the same way, and their rows follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N7
     - A drift probe that meets the eye edge samples on it with live frames. A frame
       with two bit errors and good framing passes parity, and the changed tower can
       make a false candidate (0 to 2 such frames per 2 ns of drift in the receiver
       test).
     - High
     - Link tracking passes frames only from the centre of the eye. The edges are
       found by measurements whose frames are all written invalid, from the crossing
       in which the line leaves the centre until four crossings after it is back,
       and a measurement is due before the drift at the followed rate of 0.125 ps/us
       can bring an edge within 8 taps of the centre (``timing.rst``).
     - ``sim/unit/link`` receiver runs, which fail on any changed frame with good
       parity, and the receiver drift test over the whole line and back in both
       directions at 0.125 ps/us.
