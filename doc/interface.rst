Ports, registers and sequences
==============================

The board is controlled from the reduced VME bus, and everything the host sees lives
in the oscillator domain, which runs from the local oscillator and never stops. The
host bus, the register file, the clock monitor and the sequencer sit there. Settings
reach the fast domains as whole vectors through ``cfg_sync``, and status comes back
through ``stat_sync`` and, for the link sides, ``stat_words`` (``units.rst``), so a
host access never waits for a fast domain and always completes within a fixed time,
even while a domain is in reset or its clock is missing.

The sequencer in the oscillator domain owns every reset and the clocking primitives.
Its states, the release order and the resume after a clock loss, a lock loss or a
domain reset are in ``clocks.rst``.

Top-level ports
---------------

Pins, banks and I/O standards are in ``pinout.rst``. One oscillator cycle is 25 ns.

=====================  ===  =====  =============================================================
Port                   Dir  Width  Behaviour
=====================  ===  =====  =============================================================
``clk_bunch``          in   1      40 MHz bunch clock. Feeds the PLL reference switch, and
                                   through a DCCA the bunch domain. It counts as lost after
                                   ``LOSS_TIME`` oscillator cycles without an edge and as back
                                   after ``RETURN_TIME`` with edges.
``clk_osc``            in   1      40 MHz oscillator. Must always run.
``lnk_l``, ``lnk_r``   in   18     Link frames at 480 Mb/s (``formats.rst``). Ignored while the
                                   side's link domain is in reset.
``out_p``              out  4      Output frames at 480 Mb/s. At every entry to sequencer state
                                   1 the frame under way ends whole, unless the PLLs have
                                   already stopped on a lost or disturbed bunch clock, which
                                   cuts it. The pins are then static until the serializers are
                                   released in state 5, then idle frames until traffic is
                                   enabled. The serializers' own
                                   count of link cycles follows the link timebase while they
                                   are held, so from the release they send whole frames at
                                   the fixed phase of ``timing.rst``, and the start in state
                                   10 does not move them. Idle frames also whenever the
                                   array or right link domain is in reset and while the board
                                   has no parameter set (Presets).
``l1a``, ``bcr``       in   1      Sampled in the I/O cell on the falling edge of the bunch clock
                                   and taken into the bunch domain on the next rising edge, so a
                                   pulse launched on a rising edge counts in the crossing that the
                                   following rising edge starts (``timing.rst``). Ignored while
                                   the bunch domain is in reset.
``vme_a``              in   23     A23 to A1. Sampled once DS0* has been seen low twice.
``vme_ds0_n``          in   1      Data strobe, synchronized to the oscillator.
``vme_write_n``        in   1      Low for a write, sampled with the address.
``vme_sysreset_n``     in   1      Low for two oscillator samples resets the oscillator domain and
                                   with it the whole board, once the serializers have ended the
                                   frame under way (at most 40 cycles).
``vme_dtack_n``        out  1      Driven low to acknowledge, otherwise high impedance.
``vme_buf_dir``        out  1      High while the board drives read data.
``vme_buf_oe_n``       out  1      Low (buffer on) except around a read's turn-round.
``vme_d``              io   16     D15 to D0. Driven only while ``vme_buf_dir`` is high.
``ro_d``, ``ro_dav``   out  21     Readout frames and data-available flag, one per bunch-clock
                                   cycle (``formats.rst``), launched from ODDRX1F cells on the
                                   rising edge. A reset of the bunch domain clears both at
                                   once, also in mid-cycle, and the event under way ends there
                                   without its trailer.
``ro_strobe``          out  1      Low in the first half of every bunch-clock cycle and high in
                                   the second, from an ODDRX1F like the data, so it rises in the
                                   middle of each frame. Runs in reset as well.
``ga_slot``            in   5      Static. Selects the board (A23 to A19) and, with
                                   ``ga_crate``, the preset parameter set (Presets). Taken
                                   while the oscillator domain is in reset.
``ga_crate``           in   4      Static. Selects the preset parameter set with ``ga_slot``.
                                   Taken while the oscillator domain is in reset.
``led``                out  5      0 bunch clock present, 1 both PLLs locked, 2 traffic enabled,
                                   3 host access in the last 26 ms, 4 any sticky bit set.
=====================  ===  =====  =============================================================

VME cycles
----------

The board answers A24/D16 cycles on the reduced bus (*The Digital Algorithm Processors
for the ATLAS Level-1 Calorimeter Trigger*, section "Reduced VME bus"), which has no
AS*, DS1*, address modifier or bus error. It is selected when A23 to A19 equal
``ga_slot``, so each board owns a 512 kbyte window, and A18 to A1 give the 18-bit word
address used below. Every access is a single 16-bit word.

The slave takes DS0* as asserted after two equal synchronized samples. Address,
WRITE* and write data have then been stable for at least two cycles and are sampled
directly. The access goes to the register file, which always answers two cycles later.
For a read the data buffer is turned round with its outputs off, the data are driven
and the buffer is switched on one cycle before DTACK* goes low. DTACK* stays low until
DS0* has been seen high twice. A cycle is never acknowledged twice, because the slave
waits for DS0* to rise before it looks for the next one. A flop that DS0* sets directly
catches every high between two samples, so the slave sees every rise, however short
the high time that follows. A cycle to another slot, which another board acknowledges,
therefore ends with its rise, and the master may start its next cycle at once.

A master may give up on a cycle by raising DS0* before DTACK*. The board then neither
drives DTACK* nor switches the buffer on towards the bus for that cycle, even if the
register file answers later, because both are gated with DS0* at the pin as well as
with its samples. An access whose DS0* rose before the slave sampled its address is
dropped, and one given up later may still have taken effect. The next cycle is
answered however short the high time before it. After a read given up once the
buffer had turned towards the bus, the slave first turns it back, and when DS0* was
high for less than 55 ns the next DTACK* can come up to two cycles later than the
limits below.

Every access carries a tag bit, and an answer with the wrong tag is discarded. If the
register file does not answer within six cycles the slave completes the access itself,
returns 0xDEAD on a read and counts a bus timeout. The register file in this design
always answers, so the limit is a safeguard.

=============================================  ==================  ===================
From                                           Cycles (limit)      Measured in
                                                                   simulation
=============================================  ==================  ===================
DS0* low to DTACK* low, write                  8 (200 ns)          170 ns
DS0* low to DTACK* low, read                   11 (275 ns)         248 ns
DS0* low to DTACK* low, no answer              14 (350 ns)         325 ns
DS0* high to DTACK* released                   5 (125 ns)          95 ns
=============================================  ==================  ===================

The limits include one cycle for synchronizer resolution, and are far below any VME
bus timer. The measured times are the longest in ``make -C sim/unit/ctrl run``, from
``tb_host`` with the register file and, for the no-answer case, ``tb_vme``.

Register map
------------

Addresses are word addresses (A18 to A1). Registers fill the bottom 4k words, one
256-word block per domain, and the memory windows lie above them. Reads of unused
addresses return 0 (0xDEAD in the block or window of a down domain) and writes to them
have no effect, except that a write into the block or window of a down domain is counted
as dropped like any other. Bits not listed read as 0, and writes to read-only registers
other than the counters have no effect.

=====================  ======  ===================================
Words                  Domain  Contents
=====================  ======  ===================================
0x00000 to 0x000FF     ``o``   board, sequencer, counters
0x00100 to 0x001FF     ``ll``  left links
0x00200 to 0x002FF     ``lr``  right links
0x00300 to 0x003FF     ``a``   array settings and status
0x00400 to 0x004FF     ``b``   readout
0x01000 to 0x011FF     ``a``   parameter staging memory
0x10000 to 0x1FFFF     ``a``   playback memory
0x20000 to 0x2FFFF     ``a``   spy memory
=====================  ======  ===================================

Domain ``o`` is always available. The other domains can be down (next section), and
then every register and window of that domain behaves as described there.

Board and sequencer (``o``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =============  ======  ========  =================================================
Word     Name           Access  Reset     Bits
=======  =============  ======  ========  =================================================
0x000    ID             R       0x7A55    board identifier
0x001    VERSION        R       0x0100    15:8 major, 7:0 minor
0x002    GEO            R       pins      4:0 slot, 8:5 crate
0x003    SCRATCH        RW      0         15:0
0x004    SEQ            R       0x0020    3:0 sequencer state (``clocks.rst``), 5 chosen reference
                                          is the oscillator, 6 traffic enabled, 7 preset loaded
                                          since power-up, 8 no preset for this geographic
                                          address (reset 0x0120 then), 9 phase not
                                          recovered (``clocks.rst``, Relock check)
0x005    DOMAINS        R       0x000F    0 ``ll`` down, 1 ``lr`` down, 2 ``a`` down,
                                          3 ``b`` down, 4 every domain holds a valid
                                          configuration, 5 bunch clock present, 6 link PLL
                                          locked, 7 array PLL locked, 8 left divider phase,
                                          9 right divider phase, 10 bunch domain running,
                                          11 bunch-clock edges seen now
0x006    STICKY         R/W1C   0         0 to 3 read of a down domain (``ll``, ``lr``,
                                          ``a``, ``b``), 4 write dropped, 5 bus timeout,
                                          6 clock loss, 7 lock loss
0x007    RESET          W       0         write 1 to reset a domain: 0 ``ll``, 1 ``lr``,
                                          2 ``a``, 3 ``b``. Any of bits 0 to 2 resets all
                                          three fast domains (Domain resets). Reads 0.
0x010    DROPPED        R/WC    0         writes dropped because their domain was down
0x011    LOSSES         R/WC    0         bunch-clock losses
0x012    RELOCKS        R/WC    0         completed PLL locks, power-up included
0x013    UNLOCKS        R/WC    0         lock losses outside a PLL reset
0x014    RETRIES        R/WC    0         divider resyncs that gave the wrong phase
0x015    TIMEOUTS       R/WC    0         sequence steps that ran out of time
0x016    BUSTIMEOUTS    R/WC    0         VME accesses completed by the slave's limit
0x017    PHASE_RETRIES  R/WC    0         relocks repeated because the phase check failed
0x018    PHASE_SEEN     R/W     0         2:0 link position and 6:4 array position at the
                                          last check, 10:8 and 14:12 the figure kept,
                                          11 the figure was taken by the host, 15 a figure
                                          is kept. A write in state 15 with the bunch
                                          clock as reference takes the running lock's
                                          positions as the figure. A write in any other
                                          state is ignored.
0x019    PHASE_LIMIT    RW      16        7:0 failed phase checks in a row that set SEQ
                                          bit 9 (0 acts as 1), 15:8 failed checks since
                                          the last that passed (read only, saturates at
                                          255)
0x020    LOSS_TIME      RW      20        7:0 oscillator cycles without a bunch-clock edge
                                          before the clock counts as lost
0x021    RETURN_TIME    RW      1000      15:0 microseconds of clean bunch clock before it
                                          counts as back
0x022    LOCK_TIME      RW      100       15:0 microseconds that both LOCK outputs must stay
                                          high after the PLLs leave reset
0x023    PHASE          RW      0         0 left, 1 right: the divider phase to keep (0 is
                                          the phase that the link timebase reports as low,
                                          and the only one for operation, ``clocks.rst``).
                                          A write that sets bit 0 or 1 is ignored.
=======  =============  ======  ========  =================================================

SEQ bit 5 changes as the sequencer enters state 1 with a new reference, after a clock
loss or once the clock has come back in state 6, and the reference is switched in state
2. R/WC counters saturate at 0xFFFF and clear on any write. LOSS_TIME is at least 5, and
a write of a smaller value stores 5. The clock monitor's timing is in ``clocks.rst``
(Sequencer).

Links (``ll`` at 0x100, ``lr`` at 0x200)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets are from the block base. Link ``n`` is 0 to 17 on its side (link ``n`` of the
right side is link ``18 + n`` of ``formats.rst``).

==========  ============  ======  =======  ==========================================
Offset      Name          Access  Reset    Bits
==========  ============  ======  =======  ==========================================
0x00 + n    LINK          RW      0x0001   0 enable, 4:1 boundary, 6:5 crossing offset
0x20        SIDE          RW      0x0010   3:0 retrain count (read only), 4 auto-train.
                                           Every write sets auto-train from bit 4, and
                                           bit 15 high also retrains the side.
0x21        WINDOW_START  RW      3445     11:0 first crossing of the measurement
                                           window, in the crossing numbers that the
                                           data carry
0x22        WINDOW_LEN    RW      119      11:0 length of the window in crossings, 0 for
                                           no window
0x40 + 2n   LINK_STAT     R       status   0 aligned, 1 training, 2 guard, 6:3 arrival
                                           bit, 13:7 delay tap
0x41 + 2n   LINK_ERR      R       status   frames with a framing or parity error
                                           while the link is aligned or checks a
                                           wrap, measurements included. Saturates at
                                           0xFFFF, and restarts from 0 at a reset of
                                           the side's link domain.
0x64        SIDE_STAT     R       status   0 divider phase
==========  ============  ======  =======  ==========================================

The retrain count is a command value. It steps by one for each retrain request, from
the host or from the sequencer at the end of every resume, and the side retrains
whenever the value it receives changes.

Edge measurements and wraps of tracking receivers start only where every frame that
they write invalid belongs to a crossing from WINDOW_START to WINDOW_START +
WINDOW_LEN - 1 (modulo 3,564), counted as the slice buffer counts them, after the
link's crossing offset and ARRIVAL_LAG. The reset values give the orbit's last 119
crossings, 3,445 to 3,563. Each side then measures one receiver per window, in the
order 0 to 17, whether it is due or not. The turn only passes to the next receiver
once its own receiver has been measured, or found out of tracking. A measurement needs ``2h + 14`` crossings of
the window and a wrap 106, with ``h`` the receiver's half eye, so a window shorter than
118 crossings can leave receivers with a wide eye unmeasured, and one shorter than 106
stops the wraps (``units.rst``, Crossing window). Training is not held to the window.
A start above 3,563 acts as that value less 3,564, and a length above 3,500 as 3,500.
WINDOW_LEN 0 gives release 1.1's schedule, in which a receiver is measured in any
crossing once it is due. Both sides use the value of ARRIVAL_LAG (0x307), which the
host writes once for the board.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - WINDOW_START, WINDOW_LEN, ARRIVAL_LAG or a link's crossing offset written while a
       measurement or wrap runs
     - The running one ends as it started, and its frames may fall outside the new
       window. The new values reach the side with its next settings copy, and no
       measurement or wrap starts in the four crossings after they arrive. A window
       moved so that it comes near again in the same orbit counts as a new window, and
       its turn goes to the next receiver only if the last one was measured.
   * - BCR that does not fall at the wrap, or any other new start of the timebase, while
       a measurement or wrap runs
     - The link sides take the new ``bcn`` with the start. The running measurement ends
       as it started, and its remaining frames are counted in the new numbers, so they
       may fall outside the window.
   * - Window that passes the orbit's end (WINDOW_START + WINDOW_LEN above 3,564)
     - It goes on from crossing 0 of the next orbit. A measurement may start at its end
       and finish after the wrap, as long as its last frame is inside the window.
   * - Orbit wrap inside a measurement's frames
     - No effect. Places in the window are counted modulo 3,564.
   * - Clock loss, lock loss, RESET of a link domain or its relock while a measurement or
       wrap runs
     - The side's receivers and controller are reset with the domain, the measurement
       is abandoned, every link trains again (its frames invalid in any crossing until
       it is aligned), and the round robin starts again with receiver 0.
   * - Retrain (SIDE bit 15 or the sequencer's) while a measurement or wrap runs
     - The receiver goes to the sweep at once, and the measurement ends there.
   * - Receiver whose turn comes while it trains or is lost
     - It is passed over until its next turn, since its training is a fresh fix.
   * - Tracking receiver whose turn ends without a measurement (a wrap, a start that
       no longer fits the window, or a controller busy training another receiver)
     - The next window goes to the same receiver, and every later turn comes one
       window later.
   * - Tracking receiver whose measurement cannot fit even from the window's first
       crossing (``2h + 14`` above WINDOW_LEN)
     - It is passed over, so that a short window does not hold the round robin.

LINK_STAT, LINK_ERR and SIDE_STAT are brought over from the link domain one register
at a time, in a loop over the 37 registers of the side. Each register is consistent
in itself, but LINK_STAT and LINK_ERR of one link, or two links, can be from moments
up to one loop apart. A change of a link's status is in its register within 5.1 us
(the loop takes about 3 us). After a reset of the side's link domain or of the
oscillator domain the three kinds of register read 0 until the first loop after the
reset is complete, at most 5.1 us after the later reset ends. While the side is down
they read 0xDEAD, as every register of a down domain does.

Array (``a`` at 0x300)
~~~~~~~~~~~~~~~~~~~~~~

============  ===========  ======  =====  ==================================================
Word          Name         Access  Reset  Bits
============  ===========  ======  =====  ==================================================
0x300         RING_OFFSET  RW      6      2:0 ring read offset (timing-in, below)
0x301         SEED_THR     RW      0      14:0 seed threshold
0x302         BANK         RW      0      0 active bank; writing the other bank swaps
0x303         LOAD         RW      0      write 4 target bank, 7:5 source (0 staging, 4 to
                                          7 preset 0 to 3, 1 to 3 read staging as 0 does);
                                          read 3:0 sequence number, 4, 7:5. Power-up and
                                          SYSRESET* clear the sequence number and the load
                                          done number together, so no load runs until
                                          LOAD is written or a preset is copied.
0x304         PLAY_MODE    RW      0      1:0 playback: 0 off, 1 once, 2 or 3 looping
0x305         SPY_MODE     RW      0      1:0 spy: 0 off, 1 once, 2 or 3 looping
0x306         START_X      RW      0      11:0 playback and spy start crossing
0x307         ARRIVAL_LAG  RW      1      5:0 crossings from the bunch crossing that a
                                          frame carries to the crossing after the one
                                          that its receiver gives it, for a link with
                                          crossing offset 0 (timing-in, below)
0x310         TAG_ERR      R       0      ring tag errors
0x311         PARITY_ERR   R       0      parity errors
0x312         ARRAY_STAT   R       0      0 swap done, 1 active bank in use, 5:2 load done
                                          sequence number, 6 load busy, 7 spy done,
                                          8 timebase running
0x313         OVERFLOW     R       0      crossings with more than two seeds
0x308         PILEUP       RW      1      0 pile-up subtraction enable
0x309         PU_LEVEL     RW      model  5:0 word level: a usable word counts towards
                                          the crossing's level when its code is above it
0x30A         PU_EDGE12    RW      model  5:0 edge 1, 13:8 edge 2
0x30B         PU_EDGE34    RW      model  5:0 edge 3, 13:8 edge 4
0x30C         PU_EDGE56    RW      model  5:0 edge 5, 13:8 edge 6
0x30D         PU_EDGE7     RW      model  5:0 edge 7
0x314         SPY_BCN      R       0      11:0 bunch crossing that the board gives the
                                          data of spy entry 0 of the latest recording
0x315         PU_STAT      R       0      5:0 level and 10:8 bin of the latest crossing
0x380 + t     TOWER_THR    RW      0      11:0 threshold of tower ``t`` (0 to 71)
============  ===========  ======  =====  ==================================================

The reset values marked "model" are written by the model into
``rtl/trig/pileup_defaults.vh`` (``formats.rst`` gives them). The bin of a crossing is
the number of edges that its level reaches, whatever order the edges are in. Level and
bin in PU_STAT always belong to one crossing, since they are registered together and
``stat_sync`` copies the status vector whole, but a read gives some crossing of the
last few hundred nanoseconds, not a chosen one.

Every write of LOAD is a new command: the register file gives it the next sequence
number, and the array domain runs a load whenever the number it receives differs from
the last one it finished. The finished number survives an array reset, so a load that
had finished is not run again, and a load that the reset cut short runs again from its
start once the domain is up. The array domain's counts (0x310, 0x311, 0x313) restart
from 0 at every reset of that domain.

Readout (``b`` at 0x400)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ======  =====  =======================================================
Word     Name          Access  Reset  Bits
=======  ============  ======  =====  =======================================================
0x400    RO_ENABLE     RW      0      0 accepts are taken
0x401    LATENCY       RW      0      7:0 accept latency in crossings
0x402    SLICES        RW      1      2:0 slice count, 1 to 5 (0 is taken as 1, 6 and 7
                                      as 5)
0x403    SLICE_OFF     RW      0      2:0 slices before the accepted one (a value not
                                      below the count is taken as the count less 1)
0x410    ACCEPTS_LO    R       0      accepts 15:0; the read latches bits 19:16
0x411    HIGH          R       0      3:0 bits 19:16 latched by the last read of 0x410 or
                                      0x412
0x412    EVENTS_LO     R       0      events 15:0; the read latches bits 19:16
0x413    HIGH          R       0      same latch as 0x411
0x414    HEADER_ONLY   R       0      header-only events
0x415    RO_STAT       R       0      4:0 accept queue level, the event under way
                                      included, 5 readout busy
0x416    BCR_ERR       R       0      BCRs that did not fall where ``bcn`` wraps
=======  ============  ======  =====  =======================================================

The busy bit of RO_STAT is set while the readout has work: an accept waiting in the
queue or past a full queue, or an event being built or sent. An accept that counts in
crossing ``j`` (``l1a`` above) sets it from the start of crossing ``j + 2``, and it
clears at the start of the crossing in which the trailer of the last waiting event is
on ``ro_d``. It is set for longer than ``ro_dav`` is high, because it also covers each
accept's wait for its slices, which must have left the framing and been copied into
the data FIFO before the header goes out. It is already clear while the trailer is on
the pins, because the launch cells put every frame out one crossing after the event
builder makes it.

A read of RO_STAT gives both fields as they stood at one instant from 225 ns before
DS0* falls to 75 ns after. The slave passes the read to the register file 75 to 125
ns after DS0* falls, ``stat_sync`` brings the readout's status over every 100 to 175
ns, and a copy is 50 to 125 ns old when it lands. These figures include one cycle of
resolution for each of the three synchronizers.

Memory windows
~~~~~~~~~~~~~~

All three are block RAMs with the host port in the oscillator domain. The host port
has no wait state, so memory accesses take the same two cycles as registers.

=================  ==================  ==========================================================
Window             Word address        Contents
=================  ==================  ==========================================================
Staging            0x01000 + w         parameter word ``w`` (0 to 359 used, ``formats.rst``),
                                       read and written by the host, copied into a bank by a
                                       LOAD with source 0
Playback           0x10000 + 1024 u    bits 9:0 are ``d9`` to ``d0`` of link ``u`` (0 to 35) at
                   + e                 entry ``e``; bits 15:10 are ignored
Spy                0x20000 + 1024 u    bits 9:0 as above for link ``u`` (0 to 35) or output pair
                   + e                 ``u - 36`` (36 to 39); read only, writes have no effect.
                                       While playback runs the link entries hold the links' own
                                       aligned words, and the pair entries the frames made from
                                       the played words.
=================  ==================  ==========================================================

Domains that are down
---------------------

The sequencer reports a fast domain down while its reset request is asserted, while
its PLL is unlocked, while its configuration copy is not yet valid after a reset, and
until traffic is enabled at the end of the resume. The bunch domain is down while its
reset request is asserted, until it is running and until its configuration is valid.
Register 0x005 shows the four bits.

A write to a domain's settings is held in the oscillator domain until the copy in
flight to that domain has been taken, which takes at most 200 ns, so it is in place
before the next access can arrive. If the domain's clock has stopped before the
sequencer has seen it, a copy can hang, and a second write then waits behind it. For
as long as a write waits, the register file also treats the domain as down (register
0x005 does not show this). The waiting write takes effect when the clock returns or
the domain is reset.

Every access takes the same two cycles whatever the state of the domain, and the
decision is made in the cycle in which the request reaches the register file:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - Read of a register or window of a down domain
     - 0xDEAD, and the domain's bit in STICKY is set
   * - Write to a down domain (setting, command or memory)
     - Dropped, DROPPED steps and STICKY bit 4 is set. The register or memory keeps its
       old contents.
   * - Read or write in the first cycle the domain is up
     - Carried out normally. A write reaches the fast domain with the rest of its
       configuration.
   * - Any access to domain ``o``
     - Carried out normally, also during a clock loss

Because settings live in the oscillator domain, a domain reset never loses them. The
fast side of ``cfg_sync`` clears its copy and ``cfg_valid`` in reset, and takes a
whole new copy at its first crossing boundary after the reset ends. A change made by
the host reaches every fast domain within 1 us.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - PHASE_SEEN written while a check keeps a provisional figure
     - Cannot meet, because the check runs in state 12 and the write is taken only in
       state 15.
   * - PHASE_LIMIT written with a limit at or below the failed checks already counted
     - SEQ bit 9 is set from the next cycle. A limit above the count clears it.
   * - LOAD into either bank while swap done is clear
     - The load waits until swap done is set, so it never writes a bank that candidates
       in flight still use.
   * - Swap (BANK written with the other bank) while a load is busy
     - The swap waits until the load finishes, then takes effect at the next crossing
       boundary.
   * - LOAD into the active bank with swap done set
     - Carried out at once. Candidates processed during the load may see old and new
       words, so while traffic runs parameters are changed by loading the shadow bank
       and swapping. This holds for the pedestal table too. The loader writes it one
       word (four pedestals of one bin) at a time, so a crossing can take some of its
       twelve pedestals from the old table and some from the new one. A crossing's
       pedestals are read through the whole slot in which the demultiplexer gives its
       towers (the slot after the one that brought its words), and a write is read from
       the next array cycle on. A write that lands before that slot reaches the
       crossing in full and one that lands after it misses the crossing. One that lands
       inside it can give the crossing's seed search, which takes the codes of the
       slot's first cycle, the old pedestals and its windows, cut from the codes held at
       the slot's end, the new ones.
   * - Swap (BANK written with the other bank) while traffic runs
     - The bank is sampled once per crossing, at the end of the slot in which the
       crossing's words arrive, together with its bin and the enable, and the
       crossing's pedestals are read at the sampled bank through the next slot. That
       crossing's pedestals, network weights, thresholds and calibration all come from
       the sampled bank, so no crossing mixes banks whatever the array cycle of the
       write. Swap done is set once the bank has stayed unchanged for ten crossing
       boundaries, two for the bank sample and its second register ahead of the bank
       stamp and eight for the lane and calibration. The old bank's pedestals are last
       read in the slot that ends at the first of these boundaries.
   * - PILEUP bit 0 changed while traffic runs
     - The enable is sampled with the bank, so every crossing is wholly subtracted or
       wholly not. The change takes effect from the first crossing boundary after it
       reaches the array domain.
   * - PU_LEVEL changed while traffic runs
     - The array settings change only at a crossing boundary, and the level unit takes
       its copies of the level at the next one, so the new level counts from the second
       whole crossing after it reaches the array domain.
   * - PU_EDGE12 to PU_EDGE7 changed while traffic runs
     - The bin table follows the new edges within 64 array cycles (about 26
       crossings). Meanwhile each crossing's bin comes from the old or the new edges.
   * - LOAD written again before the previous one started
     - The array domain sees only the latest number. The skipped command is never run
       and the load done number jumps to the latest.
   * - Host LOAD and the sequencer's preset copy
     - Cannot meet, because the array domain is down for the host until the preset copy
       has finished.
   * - Host retrain and sequencer retrain in the same cycle
     - One retrain
   * - Counter event and its clearing write in the same cycle
     - The counter clears and the event is lost.
   * - STICKY bit set and cleared in the same cycle
     - The bit stays set.
   * - Accept with the queue full (level 16)
     - No accept is lost. It is counted and, once the queue has room, gives a
       header-only event with error flag 8, in accept order.
   * - Accept while the data path is not running
     - A header-only event with error flag 9
   * - Accept with RO_ENABLE clear
     - Ignored, with no event and no accept number
   * - LATENCY, SLICES or SLICE_OFF written while accepts wait in the queue
     - Every accept keeps the values in force in the crossing in which it was sampled.
   * - Playback mode written while live data flow
     - Playback replaces the aligned words of all 36 links from the first crossing
       boundary at which ``xnum`` equals START_X after the write, with entry 0 there and
       one entry per crossing. The crossings before it stay live, and no crossing is
       mixed.
   * - Playback mode set to 0
     - Live data from the next crossing boundary
   * - PLAY_MODE or SPY_MODE written with the value that it already holds
     - No effect. Only a change of the value arms playback or a recording, so a second
       recording in mode 1 needs a write of 0 first.
   * - PLAY_MODE or SPY_MODE changed from one non-zero value to another while running
     - Playback or recording stops at the next crossing boundary and is armed again,
       starting with entry 0 at the next crossing whose ``xnum`` equals START_X.
   * - START_X written while playback or a recording runs
     - No effect on the running one. The next arming uses the new value.
   * - Array domain reset with PLAY_MODE or SPY_MODE non-zero
     - Playback and recording stop and are armed again once the timebase runs, so they
       start anew with entry 0 at the next crossing whose ``xnum`` equals START_X, and
       spy done is cleared.
   * - Domain reset requested during a resume
     - The resume starts again from the PLL reset. In sequencer state 0 the request is
       ignored, since the resume follows anyway.
   * - Several faults in one cycle (clock loss, lock loss, step timeout, RESET write,
       failed phase check)
     - One resume, counted as ``clocks.rst`` (Sequencer) gives.
   * - BCR that does not fall at the wrap
     - BCR_ERR steps (after the first BCR since reset), ``bcn`` is cleared and the
       sequencer issues a new start without any reset. Traffic stays enabled. Slices are
       kept by crossing count, so an accept that counts in crossing ``j`` gets the slices
       of crossing ``j - LATENCY`` across the change, and header 0 gives that crossing in
       the new numbering at once. The ``bcn`` bits of the output frames and SPY_BCN keep
       the old numbering until the new start reaches the array domain. For a BCR that
       counts in crossing ``k`` with the sequencer in state 15, the array domain numbers
       crossing ``k + 11`` anew at the latest.
   * - Host retrain while the sequencer's retrain waits for its copy, or the reverse
     - One retrain if both reach the side in the same copy, two otherwise. The retrain
       count steps by two either way.
   * - Counter read in the cycle of a counter event
     - The read gives the count before the event.
   * - Staging word written while a LOAD from staging reads it
     - The word loaded from that address is undefined, since the two ports of the block
       RAM run on different clocks. The host must wait for the load done number before
       writing staging again.
   * - Playback entry written in the cycle in which playback reads it
     - The entry played in that crossing is undefined. Other entries are not affected.
   * - Spy entry read in the cycle in which the spy writes it
     - The word read is undefined. A recording that has finished (spy done, ARRAY_STAT
       bit 7) reads back stable.
   * - Array domain reset during a load
     - The load is cut short and runs again from its start once the domain is up. The
       bank holds a mix of old and new words until then.
   * - SYSRESET* during an access
     - DTACK* is released or never driven, and every register returns to its reset
       value.

Timing-in
---------

The host times the board in once it runs with traffic enabled, and again whenever
the cabling changes. Timing-in sets each link's boundary and crossing offset,
RING_OFFSET and ARRIVAL_LAG. These are settings of the oscillator domain, so they
are kept across every relock and every reset of another domain, and only SYSRESET*
or power-up returns them to their reset values.

During timing-in every upstream link sends a crossing count: the word of the frame
that carries bunch crossing ``b`` has the code ``1 + (b mod 128)`` with the
multiplexing flag clear. The host takes its readings from the spy memory, whose
entry ``e`` holds the aligned words of one crossing and the output frame of the same
crossing, and from SPY_BCN, the bunch crossing that the board gives the data of
entry 0. The board numbers the data of entry ``e`` as ``(SPY_BCN + e) mod 3564``.
The steps are:

1. Boundaries. Each link's boundary is set six bits away from the arrival bit in
   its LINK_STAT, and both sides are retrained.
2. Offsets. With RING_OFFSET at 7 and every crossing offset 0, one spy recording is
   taken. The host reads all 36 links in one entry ``e`` whose number ``n = (SPY_BCN
   + e) mod 3564`` lies between 128 and 3,435, as in step 4. A link whose entry shows
   an older count than the newest link gets the difference, taken modulo 128 as -64 to
   63, as its offset, so that every link tags each crossing alike. An offset above 2 is
   outside the skew that the rings hold (``design.rst``).
3. Read offset. RING_OFFSET is set to 4 plus the largest offset, or to 5 plus it when
   a link with the largest offset has its arrival bit below its boundary or at bit 11,
   and a second recording must show one code on all 36 links in every entry. Such a
   link's frame is complete a crossing later, or will be once tracking has moved its
   start bit by up to two bits (``design.rst``, Ring offsets).
4. Arrival lag. The host picks an entry ``e`` whose number ``n = (SPY_BCN + e) mod
   3564`` lies between 128 and 3,435, so that no orbit wrap falls between ``n`` and
   the crossing that the links carry. With ``c`` the entry's code,
   ``d = (n - (c - 1)) mod 128``, read as -64 to 63, is how many crossings late the
   board's numbers are, and ARRIVAL_LAG is written with its current value plus
   ``d``.
5. Check. A third recording must give ``d = 0`` on every entry away from the wrap,
   and, when the board sends data frames, the bits 8 to 6 of pair 3 (spy link 39),
   which are the low ``bcn`` bits of the entry's output frame, must equal
   ``(c - 1) mod 8`` on every entry. Both numbers are bunch crossings of the same
   crossing, so they agree across the orbit's wrap too.
6. Phase figure. A write to PHASE_SEEN keeps the PLL phases of the running lock as
   the figure that the relock check compares every later lock with (``clocks.rst``,
   Relock check). It is written only while the board runs on the bunch clock.

The entry of step 2 must lie away from the wrap because 3,564 is not a multiple of
128. The count steps from 108 (crossing 3,563) to 1 (crossing 0), so two links that
straddle the wrap differ by 20 counts more than by crossings. A recording with
SPY_BCN = 3,400, say, numbers entry 200 as 36. If one link shows code 1 there and
another code 108, the older link would get offset 21 instead of 1. The host reads entry
456 instead, numbered 292. Within 128 crossings of the board's number the links carry
no wrap as long as the cabling is within the range of ARRIVAL_LAG, and any 256
consecutive entries hold such an entry.

For example, with ARRIVAL_LAG at its reset value 1, a recording might give SPY_BCN
= 1,200 and the code 42 in entry 10. The board numbers that entry 1,210, the links
carry crossing ``b`` with ``b mod 128 = 41``, and ``(1,210 - 41) mod 128 = 17``, so
the host writes 18.

A result outside 0 to 63 means cabling outside the range that the register covers,
and timing-in fails. Steps 2 to 4 work while the output frames are idle, so a board
without a parameter set can be timed in before the host gives it one.

ARRIVAL_LAG changes only the crossing numbers that the board gives its data: the
``bcn`` bits of the output frames, SPY_BCN, and the crossing under which each slice is
kept for the accepts, so an accept of crossing ``j`` reads the slices of the data
that the upstream boards sent as crossing ``j``. It changes no timing, so the
pin-to-pin latency is the same at every lag. A change of RING_OFFSET or ARRIVAL_LAG
moves these numbers from the next crossing boundary on, which is why timing-in is
done before RO_ENABLE is set. ``design.rst`` gives the arithmetic.

Presets
-------

The board holds four preset parameter sets, each trained for one detector region
(the model's presets 0 to 3). The geographic address is taken while the oscillator
domain is in reset, at power-up and at every SYSRESET*, and picks the set that the
sequencer copies into the active bank:

==========  ==========  ==========  ===================
Crates      Slots       Preset set  Region served
==========  ==========  ==========  ===================
0 and 1     2 to 21     0           detector region 0
2 and 3     2 to 21     1           detector region 1
4 and 5     2 to 21     2           detector region 2
6 and 7     2 to 21     3           detector region 3
8 to 15     any         none
any         0, 1,       none
            22 to 31
==========  ==========  ==========  ===================

For an address with a set, SEQ bit 8 is clear and the sequencer copies the preset in
its state 13 (``clocks.rst``). For an address without one, SEQ bit 8 is set, state 13 loads nothing, and
traffic is enabled as usual, so the host can reach the array domain. The output pairs
send idle frames until the host has loaded a set into a bank with LOAD (from staging
or from a preset) and then made that bank active with a BANK write that swaps. The
host must wait for the load done number (ARRAY_STAT 5:2) before the swap, as for any
swap. From the first crossing boundary after the swap the frames are data again once
the calibration has refilled, 12 crossings, as after a start. A swap to a bank that
the host has not loaded since SYSRESET* does not end the idle frames. Relocks and
domain resets do not bring the idle frames back, because the record of the swap is
kept in the oscillator domain, and only SYSRESET* or power-up clear it.

Domain resets
-------------

A fast domain never restarts alone, because its crossing counter would come back
misaligned with the others. Any reset of one fast domain runs the resume with all
three, and the counters are loaded again by the start.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Domain
     - Reset by
     - Ports meanwhile
     - Resume
   * - ``o``
     - power-up, SYSRESET*
     - DTACK* released, data not driven, every other domain in reset, PLLs in reset
     - registers to their reset values, then the power-up sequence
   * - ``ll``
     - RESET bit 0, 1 or 2, either LOCK falling, clock loss, a step timeout, a failed
       phase check
     - left link inputs ignored, host reads of ``ll``, ``lr`` and ``a`` return 0xDEAD
     - states 1 to 15, and the links retrain at the end
   * - ``lr``
     - as ``ll``
     - as ``ll``, and the output pairs send idle frames from state 5 on
     - as ``ll``
   * - ``a``
     - as ``ll``
     - output pairs idle from state 5 on, accepts give header-only events with flag 9,
       playback and spy stop
     - as ``ll``, and the preset copy is repeated only if it had not finished since
       power-up
   * - ``b``
     - RESET bit 3, clock loss
     - ``l1a`` and ``bcr`` ignored, ``ro_d`` and ``ro_dav`` low, accept numbers restart
       at 0
     - states 1 to 15 with the bunch domain released in state 7, and ``xcnt`` restarts
       from 0
   * - serializers
     - every resume
     - output pins static until state 5
     - released in state 5, before any other fast domain

The release order and the timing of each resume are in ``clocks.rst``. During a clock
loss the readout and accept counting stop with the bunch clock, and the host bus keeps
answering throughout.
