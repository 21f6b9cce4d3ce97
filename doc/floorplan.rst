Floorplan
=========

The floorplan is ``flow/floorplan.py``, a script that nextpnr-ecp5 runs after packing and
before placement (``--pre-place``). It binds the two network lanes' 144 multipliers to
fixed sites, keeps the lanes' LUT RAMs in their own halves of the die, sends every other
multiplier to the left half, and binds the link timebases' capture flip-flops to sites
beside their retiming flip-flops. Everything else, the receivers' fabric logic and the seed
path included, is placed freely by the static placer.

Coordinates are nextpnr's tile grid, x 0 to 126 from left to right and y 0 to 95 from
the top (banks 0 and 1) to the bottom. The centre spine runs between x 63 and 69, where
the multiplier rows have no sites.

Lane multipliers
----------------

The device has its multiplier sites in three rows, at y 10, 34 and 58. Each row has 28
sites left of the spine (x 4 to 63) and 24 right of it (x 69 to 119). Lane 0 takes the
left half (x 1 to 63) and lane 1 the right half (x 66 to 124), and each lane uses the 24
sites of every row nearest the spine, so lane 1's 72 sites are exactly those of its half.

===  =========================================  ===========================================
Row  Next to the spine (16 sites)               Outside them (8 sites)
===  =========================================  ===========================================
10   convolution unit 0 (``conv[0]``)           dense multipliers of features 0 to 3
34   convolution unit 1 (``conv[1]``)           dense multipliers of features 4 to 7
58   convolution unit 2 (``conv[2]``)           dense multipliers of features 8 to 11
===  =========================================  ===========================================

A convolution unit's features feed the dense multipliers of the same row, so they stay
within the row. The multipliers are bound to their
sites rather than placed in a region because the static placer stalls when 72
multipliers must fit a region of exactly 72 sites. The script stops the run if a row of
a lane does not find exactly 16 convolution and 8 dense multipliers, so a renamed
instance cannot leave the lanes unplaced.

LUT RAMs and other multipliers
------------------------------

The lanes' weight RAMs (the ``$DPRAM_COMB`` and ``$RAMW_SLICE`` cells of ``u_lane0``
and ``u_lane1``) are kept in their lane's half, between y 1 and 79. The band below y
79 is left to the seed path, the alignment rings and the readout. The calibration's two
multipliers go to the left half (x 1 to 63), where lane 0 leaves the outer four sites of
each row free.

Nothing else is given a region. The static placer's legaliser does not finish when one
carry chain holds cells of two regions, and nextpnr gives a chain's feed-in cell no
hierarchical name, so a region on a lane's logic would split its chains. The rest of a
lane follows its multipliers and RAMs.

Receivers and the seed path
---------------------------

Each receiver's DELAYF and IDDRX2F sit in the I/O logic of its own pin, fixed by the
pinout, so the left receivers start at bank 6 and the right ones at bank 3. Their
fabric logic is not boxed and follows those cells to the lower corners of the die. The
only cells that the script places there belong to each side's ``link_timebase``: the two
flip-flops on the link PLL's 40 MHz output (``crossing_t``, ``start_c40``) and the four
link-clock flip-flops that retime them. The retiming takes them with 4.2 ns either side
of the link clock's edge, and nextpnr times the two clocks as unrelated, so only the
placement keeps that path short.

These six flip-flops are bound to sites in two tiles side by side:

=====  ==============================  ==========================================
Side   40 MHz captures (slice A)       link-clock retiming (slices A and B)
=====  ==============================  ==========================================
left   x 7, y 73                       x 8, y 73
right  x 118, y 73                     x 117, y 73
=====  ==============================  ==========================================

``crossing_t`` is packed with the LUT that inverts it, and that LUT is bound in the same
LC. A region of the two tiles keeps a flip-flop there should the legaliser push it out.

They used to go into a 3 x 3 box (x 6 to 8 and 117 to 119, y 72 to 74), and that box is
why seed 1 of release 1.1 never finished placing (``runs/placer-stall.md``). In nextpnr
all flip-flops of a tile must share one clock and one LSR. The capture flops
have no reset, while the receivers around the box reset each link on its own
(``rst_here``), and the static placer's strict legaliser takes single flip-flops last,
after the LUT and flip-flop pairs. On seed 1 the receivers' pairs had taken every tile
of the left box by then, so the link-clock captures had no legal site in their region,
and the legaliser, which has no limit of its own, retried them without end. Bound
sites are taken before placement starts, so the legaliser keeps every other clock and
LSR out of these four tiles. Any small region whose tiles other logic can fill carries
the same risk. The lanes' regions are whole halves of the die and hold LUT RAMs, which
the legaliser places early because it takes the largest groups of cells first.

The seed path is not constrained either. It lands between the lanes' convolution units,
where its windows are read (purple in the picture below). A floorplan that also boxed
the seed path's and the receivers' flip-flops was tried with an earlier seed stage and
not kept (``runs/full-6.md``), because it held the flip-flops away from their own logic.

Use in the flow
---------------

``make pnr`` and ``make place-report`` run nextpnr with ``--pre-pack
flow/lane/chain_ends.py --pre-place flow/floorplan.py``, so every seed of ``make
release`` is placed with the same floorplan. The script is an input of the route stage,
and a change to it routes every seed again. Its lines in ``nextpnr.log`` show what was
placed. On seed 1 of ``runs/placer-stall.md``::

   floorplan: 144 lane multipliers bound to sites
   floorplan: 2 cells in region other_dsp
   floorplan: 1455 cells in region u_lane0
   floorplan: 1455 cells in region u_lane1
   floorplan: 12 timebase capture flops bound beside their retiming flops

Both targets run nextpnr under ``flow/pnr_watch.py``. nextpnr prints nothing while it
legalises, and a floorplan that leaves a cell no legal site keeps it there for good, so
the script stops the run when one strict legalisation has lasted ``PNR_STALL`` minutes
(10 by default) and ends ``nextpnr.log`` with::

   pnr_watch: FAIL the static placer's strict legalisation (Strict legalising 37515 cells) made no progress for 10 min, nextpnr stopped after 920 s

The seeds that place leave each legalisation within 10 s.

The lane runs out of context use their own script, ``flow/lane/floorplan.py``
(``runs/lane-ooc.md``).

Routed placement
----------------

.. image:: floorplan.png

``floorplan.png`` was made by ``flow/picture.py`` from the routed design of run M2 of
``runs/full-7.md`` (seed 3, RTL of commit d8c1c17). Each tile takes the colour of the
unit with most cells in it:

====================  ===============================
Colour                Unit
====================  ===============================
red, orange           lane 0, lane 1
purple                seed path (``u_seeds``)
blue, green           left and right receivers
light blue            alignment rings
cyan                  demultiplexer
gold                  playback and spy
brown                 readout
magenta, pink         calibration, output framing
light pink            parameter store and loader
dark grey             host
light grey            other logic
====================  ===============================

The lanes fill the upper part of their halves, with the seed path between and below
their convolution units. The receivers fill the lower corners by their banks, and the
rings, the demultiplexer, playback and spy, the host and the readout share the bottom
band between them.
