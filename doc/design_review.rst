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
       crossing on every link, bit-exact output and one latency less the read offset
       at every phase.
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

Later changes
-------------

These faults were found after the first two reviews, in the design as built or in a
later change. Changes to the architecture (the arrival lag, row N3, and the relock
check, row N5) were reviewed in the same way before their RTL was written, and the
review's findings are rows of their own. Unlike the rows above, not every fault found
there is fixed: rows N5b, N5c and N5e stay open with their reasons.
Each row names a check that fails on the design before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1 trigger inputs
     - A sender that holds L1A for 1.0 ns after its clock edge, with 1.0 ns of
       board skew, meets a fabric capture flop whose clock arrives up to 2.5 ns after
       the pin: the hold margin is -2.1 ns and an accept can count in the wrong
       crossing.
     - High
     - L1A and BCR are sampled by the input register of their own I/O cells on the
       falling edge of the bunch clock and retimed on the next rising edge, which
       keeps the crossing of every accept. Setup 4.05 ns and hold 9.15 ns on the
       assumed sender figures (``timing.rst``).
     - ``flow/check_io_cells.py`` on the routed I/O-only run (``runs/io-cells.md``),
       which fails on the previous pins since both are read by fabric, and in
       ``make pnr-check`` for full runs. The top-level testbench's short set, with
       pulses launched 3 ns after the sender's rising edge.
   * - N2 readout port
     - The strobe is the bunch clock through a LUT and general routing, the data
       leave from fabric flops, and nothing measures the skew between them, so the
       3.3 ns setup margin at the serializer is not shown.
     - Medium
     - Data, flag and strobe each leave from an ODDRX1F in their own I/O cells on
       one clock, the strobe as 0 then 1 in each cycle. Their clock arrivals are read
       from the SDF (0 ps apart, the global network's spread assumed), and the budget
       gives setup 8.15 ns and hold 9.15 ns. The frames leave one cycle later.
     - ``flow/check_io_cells.py`` (the same run, failing on the previous pins since
       all 22 are driven from fabric), the ODDRX1F self-test in ``sim/cells``, and
       the top-level testbench's readout checks, which capture on the strobe.
   * - N3
     - Every cable one crossing longer than the board assumes (a lag of 2): the
       output frames carry the ``bcn`` bits of the crossing after the one whose data
       they hold, and an accept of crossing ``j`` reads out the data of crossing
       ``j - 1``, with no error anywhere.
     - High
     - The arrival lag is a register, ARRIVAL_LAG, measured at timing-in from the
       crossing count in the spy memory and used for the output ``bcn`` and the
       slice buffer's crossing numbers (``design.rst``, ``interface.rst``).
     - Cable lengthened by two crossings in the top-level testbench, with the
       register at 1 and at its right value (``runs/arrival-lag.md``). Top-level
       testbench scenario ``lag``: lags of 0 to 3 crossings, bit-exact output and
       readout, one latency.
   * - N3.1
     - The plan's ``L = R + ARRIVAL_LAG - 2`` called the lag the crossing of arrival,
       whose tag gives ``L = R + lag``, and its 2-bit field could not hold the lag
       of 11 m of cable (about two crossings) plus the upstream boards.
     - High
     - The lag is counted to the crossing after the frame's own crossing, whose tag
       is one lower, which is where the 2 comes from (``design.rst``). The field is 6
       bits, lags 0 to 63.
     - Derivation in ``design.rst``, ``runs/arrival-lag.md``, scenario ``lag``.
   * - N3.2
     - Measured from three ``bcn`` bits, a lag 8 crossings away from the register's
       value passed timing-in, and every accept then read the data of another
       crossing with no error.
     - High
     - SPY_BCN gives the whole number that the board gives spy entry 0, and the
       host compares it with the links' 7-bit count, exact over -64 to 63.
     - SPY_BCN against the output frames in ``runs/arrival-lag.md``, ``tb_host``
       (register read), scenario ``lag``.
   * - N3.3
     - The plan gave no modulus for the ``bcn`` stamp and let a majority of spy
       entries decide, which would hide a stamp that is 4 off for the first
       crossings of each orbit.
     - Low
     - The stamp is ``(bcn - L - 9) mod 3564``, as the calibration computes it, and
       the check after timing-in requires agreement on every entry.
     - ``sim/unit/trig`` calibration test over the orbit's wrap, scenario ``lag``.
   * - N4
     - A board in crate 9, or in slot 0, 1 or 22 to 31 of any crate, loads preset
       ``slot mod 4``, trained for a region that it does not serve, and sends
       candidates calibrated for the wrong region without any sign of it.
     - Medium
     - A preset table over the whole geographic address (``interface.rst``,
       Presets). An address outside it loads nothing, sets SEQ bit 8, and the
       output frames stay idle until the host loads and swaps in a set.
     - ``sim/unit/ctrl`` test ``tb_host``: an unmapped address after SYSRESET*, the
       release by a host load and swap, kept across an array reset, then the mapped
       address again. Top-level testbench scenario ``presets``: a mapped, an unmapped
       and a changed address at power-up.
   * - N5
     - A relock that moves each PLL by up to 23 ns against the bunch clock (link PLL
       11.5 ns early and array PLL 11.5 ns late, then the reverse) gives wrong
       candidates on 36 crossings, then a latency of 20 instead of 19, and nothing in
       the design notices.
     - High
     - Relock check: after every lock on the bunch clock two probes find where the
       bunch-clock edge falls in the link and array crossing frames, and the
       sequencer relocks, with idle outputs, until both are within one step of the
       figure kept at timing-in (PHASE_RETRIES, PHASE_SEEN).
     - Top-level testbench scenario ``relock`` (in the short set), ``relock-fixed``,
       and ``sim/unit/ctrl`` test ``tb_host``, which fails when the window is widened.
   * - N5a
     - The figure was the first lock's, not the timed-in lock's. With a relock before
       timing-in, two locks each one step from the figure are 12.4 ns apart, enough
       to move every link across its boundary.
     - High
     - The host ends timing-in with a write to PHASE_SEEN, which takes the running
       lock's positions. The first lock keeps only a provisional figure, and bit 11
       tells the two apart.
     - ``tb_host`` (the write and the lock after it), top-level testbench timing-in.
   * - N5b
     - A CLKOP one VCO period (2.08 ns) off CLKOS passes the check but moves the
       output start bit past the next bunch-clock edge, so the latency changes by one
       crossing.
     - High
     - None yet. Feeding CLKOP back would remove it but changes the divider phase
       measurement and has not been simulated. Listed as open.
     - Not covered: the PLL model starts its output dividers together.
   * - N5c
     - Windows of one step on each PLL add up: a link one step later and an array one
       step earlier pass while the PLLs move 18 ns apart, and the latest link is read
       before it is written.
     - High
     - Partly: a third rule fails a lock whose two moves differ by more than 5 ns in
       whole steps. The true change can still reach about 14 ns, and the array
       window is wider than one step in the even variant.
     - ``tb_host`` (one step each in opposite directions fails). The remaining margin
       is not covered.
   * - N5d
     - No path or freshness was given for the positions, and a torn read of a binary
       value could give 000 or 111.
     - Medium
     - Gray-coded positions, rewritten every frame in their own domain and taken bit
       by bit through two-flop synchronizers, read 64 cycles after the start.
       Listed in ``flow/crossings.tsv``.
     - Top-level testbench scenarios ``relock`` and ``relock-fixed``.
   * - N5e
     - An array lock in the other variant with a CLKOP one VCO period off fails the
       check for good, and nothing limits the retries.
     - Medium
     - Partly. The variant is left in the position, and the board retries without
       limit, so the outputs stay idle rather than send wrong candidates. After
       PHASE_LIMIT failed checks in a row (16 by default) SEQ bit 9 tells the host,
       whose way out is SYSRESET* and a new timing-in (``clocks.rst``).
     - ``tb_host`` (three failed checks with the limit at 3 set the bit, a passing
       check clears it). The failing lock itself is not covered.
   * - N5f
     - A PHASE_SEEN write in the cycle in which a check keeps a figure had no stated
       outcome.
     - Low
     - The write won, in ``interface.rst`` (Requests that meet), until row N14 made
       the two unable to meet.
     - Not covered by a test in that exact cycle.
   * - N6
     - Every IDDRX2F and ODDRX2F left reset with its edge clock running, so its word
       phase against the link clock could start one edge-clock cycle off.
     - High
     - Gearing start per side after every lock: the edge clock is stopped at its
       ECLKSYNCB, the CLKDIVF and gearbox resets are released, and the edge clock
       restarts. The gearbox resets come straight from the sequencer.
     - Top-level testbench short set and ``relock`` with gearbox models that start at
       an unknown word phase when released with the edge clock running, run on a copy
       with those models applied (``runs/relock-check.md``).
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
       parity, at 0.125 ps/us on one link over the whole line and back in both
       directions (``runs/tracking.md``). The side drift test (all 18 links) is a
       listed miss: run 50 times faster than 0.125 ps/us no frame reaches a ring
       changed and unflagged, but links lose alignment (``runs/link-drift.md``).
   * - N8
     - The output frames turned to data 12 crossings after every start, before the
       sequencer had checked the PLL phases and enabled traffic, so a lock that then
       failed the check could send candidates from the wrong crossings.
     - High
     - The calibration runs only while the synchronized traffic enable is set, so the
       frames stay idle until the sequencer's state 14 and then refill as after a
       start.
     - Not covered by a check that fails without the fix: the scenarios judge frames
       only in their passes. Found by reading ``tau_top.v`` against the interface.
   * - N9
     - A copy register placed beside its LUT RAM left the write address 603 ps after
       the clock against 308 ps of hold and an assumed 300 ps of skew, 5 ps short on
       12 write-address pins of the lanes' weight RAMs (seed 3 of the routed design).
     - Medium
     - The write addresses of the lanes' convolution, dense and bias LUT RAMs and of
       the link sweeps' pass through a LUT of their own (``hold_delay.v``), at least
       176 ps. The head layer's write bus has no such LUTs yet, and four of its
       write addresses are at -5 ps on run M2.
     - ``flow/hold_check.py`` on the routed SDF, which fails on the runs before the
       fix and on the head layer's RAMs of run M2 (``runs/full-7.md``).
   * - N10
     - After SYSRESET* the LOAD sequence number restarts at 0 while the array
       domain's load done number keeps its old value, say 3. The first configuration
       copy then runs a load that nobody requested, from staging (source 0) into
       bank 0, which may be the bank in use. Found by reading the RTL.
     - High
     - The load done number has a reset of its own, ``rst_board_a``: the
       oscillator-domain reset, which only power-up and SYSRESET* give, asserted at
       once in the array domain and released through ``reset_sync`` on ``clk_a``.
       The assertion needs no clock, so it works while the PLLs are held in reset,
       and the release comes long before ``rst_a``, which waits for a lock. Array
       resets (relock, RESET bit 2) still keep the number. A clear sent through the
       configuration copy instead would need a running array clock and a compare in
       the array domain, while this adds only the reset pin of four flops.
     - ``make -C sim/unit/ctrl outcomes`` (``tb_host`` with the design's loader):
       SYSRESET* with done number 3 and no preset, then with done number 1 and a
       preset, and an array reset alone. Failed on 069fbdb (one and two loads
       started), passes with the fix.
   * - N11
     - A BANK write that swaps while a load into the other bank is busy puts that
       bank in use at once, so candidates are computed with a mix of old and new
       words until the load ends. Found by reading the RTL.
     - Medium
     - The array domain changes its bank only while no load is busy (ARRAY_STAT
       bit 6 clear). A swap written during a load waits for it and is stamped on
       the candidates from the next crossing boundary after it. The only logic added
       is one term in the enable of the bank register.
     - ``make -C sim/unit/ctrl outcomes``: a swap written during a load. Failed on
       069fbdb (bank changed during the load), passes with the fix.
   * - N12
     - A PHASE write of 1 keeps divider phase 1 on the left side, which puts a
       link-clock edge on the falling edge of ``c40_l``, where the start and the
       crossing mark are captured. Found by reading the RTL.
     - Medium
     - The register file takes no write to PHASE, so it stays 0, the only phase
       for operation (``clocks.rst``).
     - ``make -C sim/unit/ctrl outcomes``: PHASE written 1, 2 and 3, then a relock.
       Failed on 069fbdb (read back 1, 2, 3), passes with the fix.
   * - N13
     - A LOSS_TIME of 4 or less is shorter than the gap between two synchronized
       edges of the divided bunch clock (three to five oscillator cycles), so a
       running clock counts as lost and the board resumes without end. Found by
       reading the RTL.
     - Medium
     - A write of a value below 5 stores 5.
     - ``make -C sim/unit/ctrl outcomes``: LOSS_TIME written 4 down to 0. Failed on
       069fbdb (read back 4, a loss counted at 3), passes with the fix.
   * - N14
     - A PHASE_SEEN write was taken in any state, also on the oscillator, where the
       probes sample a missing clock. The figure it keeps can then fail every later
       check, and the board relocks without end. Found by reading the RTL.
     - Medium
     - The sequencer takes the write only in state 15 with the bunch clock as
       reference and drops it in every other state. The check that keeps a
       provisional figure runs in state 12, so the two can no longer meet.
     - ``make -C sim/unit/ctrl outcomes``: writes during a relock, in holdover and
       in state 15 on the bunch clock. Failed on 069fbdb (the first two taken),
       passes with the fix. State 15 on the oscillator is never reached, so the
       holdover write stands for it.
   * - N15
     - A register beside a block RAM reached one of its data inputs 456 ps after the
       clock, against 228 ps of hold and the assumed 300 ps of skew (-72 ps on the
       readout's data FIFO, seed 2 of the release 1.0 run). Block-RAM data inputs had no
       hold LUT.
     - Medium
     - The write data and write address of the readout FIFOs pass a LUT of their own
       (``hold_delay.v``), as the LUT RAMs' write addresses do since N9.
     - ``flow/hold_check.py`` on every seed of the next release run.

Pile-up release
---------------

The plan for pile-up subtraction and for edge measurements in a crossing window was
reviewed before its RTL, by a reviewer who had no part in it and got the requirements,
the plan and the specification of release 1.1 (rows D1 to D4). The design then changed
the plan: the subtraction moved in front of the tower builder's code register, so that
no crossing is added. That change was reviewed in the same way against the RTL as it
was being written (rows E1 to E4). Rows that stay open say so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A linear 12-bit subtraction per tower is 72 x 6 CCU2C (864 LUT sites) and
       the pedestal RAMs add 144. E - P is not a 6+2 code, so the held values and
       the window picks widen to 12 bits, about 512 sites more: at least 1,520
       against the allowance of 960.
     - High
     - The subtraction works on the code at the tower's own scale and gives a code.
       The model chose 4-bit pedestals on scale-0 codes (``runs/pileup-model.md``).
       The demultiplexer, the level and the seed path were synthesized and timed
       alone before the full design.
     - ``runs/pileup-ooc.md`` and ``make unit-sizes`` in the release synthesis.
       Not met: the unit grows by 1,660 sites in the release synthesis of b53ef6e and by
       1,262 out of context (P6).
   * - D2
     - A retrain fixes all 18 receivers of a side within a tick or two, so they fall
       due together. At one measurement per orbit the last waits 15 to 17 orbits,
       6.7 to 7.6 taps at the followed drift, and leaves under 2 taps of the 17.
     - High
     - In window mode each side measures in a fixed round robin, one receiver per
       window, whether due or not. A turn passes on only after its receiver was measured
       or found out of tracking, so a turn lost to a wrap, a refused start or a busy
       controller goes to the same receiver in the next window. A training run open at a
       line end starts from the distance to the nearer of its closed edge and the line
       end, not from HALF_EYE.
     - The side drift run of ``sim/drift`` (both sides, real rate, from a retrain,
       default window). On 026007f seeds 1 to 3 give 0 frames changed and unflagged and
       0 losses of alignment (margins 42.8 to 74.4 ps), against 14,179 to 16,989 frames
       and 91 to 105 losses before the turn was kept (``runs/link-drift.md``). A round
       with more than 7 lost windows was never produced and is not covered.
   * - D3
     - Pedestals read in slot k and the bank stamped at the end of slot k+1: a BANK
       write at the end of slot S0 subtracts that crossing on bank 0 and runs its
       network on bank 1, and a load ending mid-slot mixes banks inside a crossing.
     - Medium
     - The bank is sampled once per crossing with the pedestal read, addresses the
       pedestals and is carried to the window's bank stamp. Swap done waits ten
       crossing boundaries instead of eight.
     - Top-level scenario ``pileup-swap`` on ``pileup_swap``: BANK writes landing at
       every array cycle phase, two banks with different pedestal tables and
       networks, every frame wholly one bank's. 1,251 checks, 0 failed, in the CI run of
       b53ef6e. With the stamp taken from the live bank the scenario fails on one mixed
       frame per swap.
   * - D4
     - A receiver with a half eye of 36 that starts at bcn 3500 is still 19 taps out
       at the window's end and writes frames invalid into the next orbit. A window
       counted on the board's own crossing number with ARRIVAL_LAG 3 blanks data
       crossings 3440 to 3442.
     - Medium
     - A measurement starts only if its longest run (2h + 14 crossings) ends inside
       the window, a wrap only if 106 crossings do, and the window is counted in the
       crossing numbers that the data carry.
     - ``make -C sim/unit/link`` target ``tb_link_window`` (window straddling the
       orbit wrap, lag 3: 0 of 2,123 invalid frames outside it). The long run at rate
       with ARRIVAL_LAG 3 and links 6 and 17 trained open at a line end: 0 frames
       written invalid outside the window over 61 orbits (``runs/window-rate.md``).
   * - E1
     - The change's logic takes about 1,180 LUT sites out of context: 576 in the 36
       subtraction chains, 324 in the 18 level compare chains, 72 in the pedestal
       RAMs. That is about 220 over the allowance.
     - High
     - None taken in this release. A count of non-zero words would save the compare
       chains for about 72 LUTs, and the model rates it as well as a word level of 1.
     - Open: the release synthesis of b53ef6e (1,660 sites over release 1.1 in the
       unit).
   * - E2
     - The level's last cycle in a two-cycle slot (count sum, edge compares, bin,
       pedestal RAM read) took 13.7 ns out of context against 10 ns.
     - High
     - The bin from a 64-entry table that a sweep rewrites from the edges, carry-save
       stages in LUT4 cells, and the pedestal read moved behind a registered bin into
       the next slot, with the group sums in the first cycle (P6 of
       ``runs/pileup-ooc.md``: 93.8 and 103.1 MHz out of context on seeds 1 and 2,
       against 83.0 to 88.3 before).
     - ``runs/pileup-ooc.md`` and the release run's array clock. Not met: 87.2 to 90.5
       MHz on the four seeds of the release run of b53ef6e (``runs/release-5.md``).
   * - E3
     - ``flow/unit_sizes.py`` left pile-up cells in other units (the below-flag select
       in the demultiplexer, the registers in the host block), and synthesis names
       some of the demultiplexer's select LUTs after the subtraction's nets.
     - Low
     - Every pile-up module, including the chains inside the demultiplexer, counts
       in the tower builder unit. The host-side registers stay in the host unit,
       and ``doc/design.rst`` gives the growth of both.
     - ``make unit-sizes`` in the release synthesis.
   * - E4
     - With the subtraction off, a swap takes effect two crossings earlier than in
       release 1.1, because the bank is sampled where the pedestals are read, and
       swap done sets after ten boundaries, not eight. The pile-up registers and the
       crossing at which a write takes effect were not specified.
     - Low
     - Release 1.1's results are kept bit for bit for traffic without a swap, and
       ``interface.rst`` gives every new register and the outcomes of a swap, an
       enable write, an edge write and a table write to the active bank.
     - The 14 cases of release 1.1 in the short set with the subtraction off, and
       ``pileup-toggle`` and ``pileup-swap``.
