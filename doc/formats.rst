Data formats
============

Every format on the board's pins and between its units is fixed here, bit by bit.
The link framing and the paired-tower multiplexing follow *The Digital Algorithm
Processors for the ATLAS Level-1 Calorimeter Trigger* (sections "Input data links"
and "BC Multiplexing (BCMUX)"), the 6+2 energy code follows *One Size Fits All:
Multiple Uses of Common Modules in the ATLAS Level-1 Calorimeter Trigger*
(section II), and the readout frames follow the readout scheme of the first of
these (section "Readout").

Region and towers
-----------------

The board sees a 6x6 region of towers in two layers. A tower is addressed by its
layer ``l`` (0 electromagnetic, 1 hadronic), its eta row ``i`` and its phi column
``j``, both 0 to 5. The core is rows and columns 1 to 4, and the rest is the
one-tower halo. The flat tower index is ``t = 36 l + 6 i + j``.

Each of the 36 input links carries one pair of neighbouring towers of one layer.

=========================  ==================================================
Link ``n`` (0 to 35)       Towers
=========================  ==================================================
layer                      ``l = n / 18`` (links 0 to 17 on the left side)
row                        ``i = (n mod 18) / 3``
tower A                    ``(l, i, 2 p)`` with ``p = n mod 3``
tower B                    ``(l, i, 2 p + 1)``
=========================  ==================================================

Tower energy code
-----------------

A tower energy is an 8-bit code with a 6-bit mantissa ``m`` (bits 5 to 0) and a
2-bit scale ``s`` (bits 7 and 6). Its linear value is ``E = m << 2s``, so the scale
multiplies by 1, 4, 16 or 64 and the largest value is 63 x 64 = 4,032, which fits
12 bits. One count of ``E`` is 250 MeV.
The tower builder keeps an energy only when it is greater than
its tower's threshold (a register per tower, default 0), and sets it to zero
otherwise. The threshold applies to the code after the pile-up subtraction.

The same code carries the calibrated candidate energy on the output. A linear value
``E`` (0 to 4,095) is encoded by truncation:

=================  =======  ====================
``E``              scale    mantissa
=================  =======  ====================
0 to 63            0        ``E``
64 to 255          1        ``E >> 2``
256 to 1,023       2        ``E >> 4``
1,024 to 4,095     3        ``min(63, E >> 6)``
=================  =======  ====================

Link frame
----------

A link sends one 12-bit frame per crossing at 480 Mb/s, a start bit, ten data bits
``d0`` to ``d9`` and a stop bit, in that order on the wire.

=========  ============================================================
Bit time   Content
=========  ============================================================
0          start bit, always 1
1 to 8     ``d0`` to ``d7``, the tower energy code (``d0`` is its LSB)
9          ``d8``, the multiplexing flag
10         ``d9``, parity, the XOR of ``d0`` to ``d8`` (even parity)
11         stop bit, always 0
=========  ============================================================

With even parity an all-zero word is ``1`` followed by eleven zeros, so the stop
to start transition is the only rising edge in idle traffic and word alignment
never locks to a false position. A word with a parity error is counted and treated
as a zero word that is not a tower-A word.

Paired-tower multiplexing
-------------------------

The upstream peak finder never sends two consecutive non-zero values for one tower.
A link therefore needs only one word per crossing for two towers. Word ``w(n)``,
sent in crossing ``n``, is chosen by the first rule that applies:

1. ``A(n)`` is non-zero: ``w(n)`` is ``A(n)`` with the flag clear.
2. ``w(n-1)`` carried a non-zero ``A(n-1)``: ``w(n)`` is ``B(n-1)`` with the flag
   set when ``B(n-1)`` is non-zero, and otherwise ``B(n)`` with the flag clear.
3. ``B(n)`` is non-zero: ``w(n)`` is ``B(n)`` with the flag set.
4. Otherwise ``w(n)`` is the zero code with the flag clear.

Rule 2 cannot lose ``A(n)`` or ``B(n)``, because a non-zero ``A(n-1)`` forces
``A(n)`` to zero and a non-zero ``B(n-1)`` forces ``B(n)`` to zero. The decoder
keeps one bit of context, whether the previous word was a non-zero A word, and gives
the towers of crossing ``n`` one crossing later:

========  =======  =======  ======================================================
Context   Flag     Code     Decoded
========  =======  =======  ======================================================
no        clear    zero     ``A(n) = 0``, ``B(n) = 0``
no        clear    ``c``    ``A(n) = c``, ``B(n)`` taken from ``w(n+1)``
no        set      ``c``    ``A(n) = 0``, ``B(n) = c``
yes       set      ``c``    ``B(n-1) = c``, ``A(n) = 0``, ``B(n) = 0``
yes       clear    ``c``    ``B(n-1) = 0``, ``A(n) = 0``, ``B(n) = c``
========  =======  =======  ======================================================

"Context" is yes when ``w(n-1)`` was decoded as a non-zero A word. The table over
``A(n)``, ``B(n)``, ``A(n+1)`` and ``B(n+1)`` that the model generates in full is
in the model's unit tests.

Pile-up subtraction
-------------------

Soft pile-up deposits lift many towers of a crossing by a few counts. The tower
builder takes a pedestal off the mantissa of every scale-0 code, and the pedestal
depends on the tower's layer and eta row and on the pile-up level of its crossing.
The subtraction works on the code and gives a code, so every later stage keeps its
formats.

The level ``c(n)`` of crossing ``n`` is the number of links whose word ``w(n)`` is
usable (written valid by its receiver and with good parity) and whose code field,
bits 7 to 0 of the word, is greater than ``PU_LEVEL``. The level register is 6 bits
wide and is compared with the 8-bit field as an unsigned number, so every word of
scale 1 to 3 counts. The level is 0 to 36. It is taken from the words as received,
before the paired-tower decode, so a word that carries ``B(n-1)`` under rule 2
counts for crossing ``n``. The level can therefore be recomputed from the readout
slices.

The bin ``b(n)`` is the number of the seven edges ``PU_EDGE1`` to ``PU_EDGE7``
(6 bits each) for which ``c(n) >= PU_EDGEe``, 0 to 7. The edges are normally
ascending, but any values are legal because the bin is a count.

The pedestal table ``ped[b][l][i]`` is part of the parameter set. It holds 4-bit
unsigned pedestals for 8 bins, 2 layers and 6 rows. Each decoded tower code
``{s, m}`` of crossing ``n`` (towers ``A(n)`` and ``B(n)`` above) is changed as
follows, with ``P = ped[b(n)][l][i]``:

- for ``s = 0``, ``m' = m - P``, and for ``s`` from 1 to 3, ``m' = m``
- if ``m' <= 0`` the tower becomes the zero code, and otherwise its code is
  ``{s, m'}``.

The tower threshold, the 2x2 sums, the local-maximum test, the window and the
network all see the subtracted codes. For example, with ``P = 3`` the code 0x0A
(10 counts) becomes 0x07, the code 0x03 becomes zero, and the code 0x45 (scale 1,
20 counts) is kept as it is.

The model chose the register defaults and the preset tables from its figures
(``runs/pileup-model.md``). The word level is 1, so that words of a single count,
which noise alone gives, stay out of the level. The default edges are 7, 8, 9, 11,
12, 14 and 17, which split the level of single taus and jets with pile-up means
from 1 to 10 deposits per crossing into eight bins of about equal size. The
pedestal of a preset's table is the mean energy that pile-up and noise alone leave
in the scale-0 towers of the crossings of its bin, layer and row, rounded to 4
bits. In the model's events this is 0 or 1, and the wider field leaves room for
stronger pile-up.

Bit 0 of ``PILEUP`` enables the subtraction (set at reset). With it clear ``P`` is
0, and a table of zeros has the same effect. Either way the board gives release
1.1's results bit for bit on the same network words. The active bank and the enable are sampled once per
crossing together with the pedestal read. The sampled bank addresses the
pedestals and is also the candidate's bank stamp, which selects the network and
the calibration, so a crossing is never mixed across banks or enable settings.

Seeds
-----

The 2x2 sum ``S(i, j)`` adds the electromagnetic and hadronic energies of towers
``(i, j)``, ``(i, j+1)``, ``(i+1, j)`` and ``(i+1, j+1)``, for ``i`` and ``j`` from 0
to 4, and is at most 8 x 4,032 = 32,256 (15 bits). A seed is a window inside the
core, ``i`` and ``j`` from 1 to 3, so there are nine seed positions,
``pos = 3 (i-1) + (j-1)``.

A window is a local maximum when ``S(i, j)`` is greater than or equal to each of its
four neighbours ``(i-1, j-1)``, ``(i-1, j)``, ``(i-1, j+1)`` and ``(i, j-1)``, greater
than each of ``(i, j+1)``, ``(i+1, j-1)``, ``(i+1, j)`` and ``(i+1, j+1)``, and
greater than the seed threshold (a register, default 0). Two neighbouring windows
with equal sums therefore never both pass, and on a straight or square plateau only
the last window in row order passes. A bent plateau can still give two maxima that
are not neighbours. Electromagnetic towers (3,2), (2,3), (2,4) and (4,1) at 10 each
give sums of 20 at windows (1,3), (2,2), (2,3) and (3,1), and positions 5 and 6 both
pass. The neighbours reach into the halo but never outside the region.

The two largest local maxima become candidate 0 and candidate 1. Equal sums are
ordered by the lower position first. The overflow flag is set when more than two
windows are local maxima.

A window that straddles two boards' cores is seen by neither board as a seed, so the
system must overlap neighbouring cores by one tower: a board's core of 4 towers
holds 3 seed rows, so boards are placed every 3 towers in each direction, and every
2x2 window of the detector then lies inside exactly one board's seed range.

Window and network
------------------

The window of a seed at ``(i, j)`` is rows ``i-1`` to ``i+2`` and columns ``j-1`` to
``j+2`` of both layers, which always stays inside the region. Its towers are
``E[l][r][c]`` with ``r`` and ``c`` from 0 to 3.

The window is normalized to 6 bits by a shared shift. With ``o`` the bitwise OR of
all 32 energies and ``bitlen(o)`` the position of its highest set bit plus one
(0 for zero), the shift is ``sh = max(0, bitlen(o) - 6)`` (0 to 6) and every input is
``x[l][r][c] = E[l][r][c] >> sh``, 0 to 63.

The network uses exact integer arithmetic. Weights are 6-bit two's complement
(-32 to 31), biases are 16-bit two's complement in accumulator units, and sums are
kept at full width, so nothing overflows. ``>>`` is an arithmetic shift, and
``clip(v) = min(63, max(0, v))``.

============  ==========================================================  ======
Layer         Definition                                                  MACs
============  ==========================================================  ======
Convolution   ``a[k][p][q] = clip((bc[k] + S) >> 5)`` with                432
              ``S = sum wc[k][l][dr][dc] x[l][p+dr][q+dc]``, 6
              channels ``k``, ``p`` and ``q`` 0 to 2, the rest 0 to 1
Pooling       ``m[k][u][v] = max a[k][u+dr][v+dc]``, ``u``, ``v``,        0
              ``dr``, ``dc`` 0 to 1
Dense         ``h[n] = clip((bd[n] + sum wd[n][f] m[f]) >> 5)``,          240
              10 outputs, ``f = 4 k + 2 u + v``
ID head       ``yid = bi + sum wi[n] h[n]``                               10
Energy head   ``ye = be + sum we[n] h[n]``                                10
============  ==========================================================  ======

That is 692 multiply-accumulates per seed against the specification's limit of 800.
The largest accumulator magnitudes are 48,896 (convolution), 81,152 (dense) and
52,928 (heads), so 18-bit two's complement holds every sum.

The identification bits are ``id[q] = yid > thr[q]`` for the three thresholds
``thr[0]`` to ``thr[2]`` (16-bit two's complement, loose to tight).

The energy is restored to the input scale, calibrated for the seed's eta row
``eta = i - 1`` (0 to 2) and encoded:

- ``en = min(65535, max(0, ye) << sh)``
- ``ecal = min(4095, (en * cal[eta] + 128) >> 8)``, with ``cal`` a 12-bit unsigned
  factor in which 256 is unity
- the output energy code is the 6+2 code of ``ecal``.

Parameter set
-------------

A parameter set is 360 16-bit words, held in the host's staging memory, in the
presets and in the model's weights file in this order. Weights and biases are two's
complement words, and a weight outside -32 to 31 is loaded as its low 6 bits.

============  ===============================================================
Word          Content
============  ===============================================================
0 to 47       ``wc[k][l][dr][dc]`` at ``8 k + 4 l + 2 dr + dc``
48 to 53      ``bc[k]``
54 to 293     ``wd[n][f]`` at ``54 + 24 n + f``
294 to 303    ``bd[n]``
304 to 313    ``wi[n]``
314           ``bi``
315 to 324    ``we[n]``
325           ``be``
326 to 328    ``thr[q]``
329 to 331    ``cal[eta]``, unsigned, low 12 bits used
332 to 335    zero
336 to 359    ``ped[b][l][i]``, four 4-bit pedestals a word, every bit used
============  ===============================================================

The pedestals of bin ``b`` fill words ``336 + 3 b`` to ``338 + 3 b``. With
``x = 6 l + i`` (0 to 11), pedestal ``x`` sits in word ``336 + 3 b + x / 4`` at
bits ``4 q + 3`` to ``4 q``, where ``q = x mod 4``. For example, ``ped[2][1][4]``
has ``x = 10`` and is bits 11 to 8 of word 344. A set written for release 1.1
(336 words) is the same set with 24 zero words added.

Output frame
------------

The board sends 40 data bits per crossing on four output pairs, each pair in the
12-bit link framing above. The 36-bit payload is placed as follows, and pair ``p``
sends payload bits ``9p`` to ``9p+8`` as ``d0`` to ``d8`` with ``d9`` their even
parity.

===========  ====================================
Payload bit  Content
===========  ====================================
0            candidate 0 valid
1 to 4       candidate 0 position (0 to 8)
5 to 12      candidate 0 energy code
13 to 15     candidate 0 ID bits ``id[0]`` to ``id[2]``
16 to 31     candidate 1, the same fields
32           overflow
33 to 35     ``bcn`` of the candidates' crossing, bits 0 to 2
===========  ====================================

The fields of an invalid candidate are all zero. An idle frame has both position
fields at 15 and every other payload bit at zero, a pattern that no data frame
carries.

Readout event
-------------

On each accept the board sends one event to the readout serializer as 20-bit frames,
one per bunch-clock cycle, with the data-available flag high for every frame of the
event and low between events. An event is two header frames, ``n`` slices of 20
frames, and one trailer frame.

========  ============  ====================================================
Frame     Bits          Content
========  ============  ====================================================
header 0  19 to 16      ``1010``
          15 to 13      slice count ``n`` (0 for a header-only event)
          12            error, the OR of the trailer's error flags
          11 to 0       ``bcn`` of the accepted crossing, 0 in a header-only event
                        for an accept that found the accept queue full
header 1  19 to 0       accept number (L1ID), counting from 0 after reset
slice     19 to 0       20 frames per slice, below
trailer   19 to 16      ``0101``
          15 to 8       error flags, below
          7 to 0        frames in the event, header and trailer included
========  ============  ====================================================

A slice is one crossing's 400 bits: the ten data bits ``d9`` to ``d0`` of every
aligned input word and of every output pair. Frame ``f`` of a slice holds link
``2f+1`` in bits 19 to 10 and link ``2f`` in bits 9 to 0 for ``f`` up to 17,
output pairs 1 and 0 for ``f = 18``, and output pairs 3 and 2 for ``f = 19``. Slice
``k`` is crossing ``c - offset + k`` for accepted crossing ``c``, with the slice
count (1 to 5) and the offset (0 to count - 1) set by registers. A crossing whose frame
left the framing as an idle frame has the idle frame's words in its slice.

============  ==========================================================
Error flag    Meaning
============  ==========================================================
8             no slices: the accept queue or the data buffer was full
9             data path not running (clock lost, relock or reset)
10            event cut short by a reset and padded with zero frames
11            a link word missing from one of the event's slices
12 to 15      zero
============  ==========================================================

Flag 11 is set when, in the crossing of any slice of the event, at least one of the
36 links gave no usable word, and that word reads as zero in the slice. A word is
unusable when its ring slot holds another crossing's tag or a frame that the receiver
wrote invalid. A receiver writes its frame invalid while the link is disabled or not
aligned, when the start or stop bit is wrong, and from the start of an edge measurement
until four crossings after its end (``units.rst``, Link training). A parity error does
not set the flag, because the word is still read out as received, and neither do the
output pairs. While playback runs every link word counts as usable.

The accept queue holds 16 accepts. An accept keeps its place until the event builder
has made its event's trailer, so the event under way counts among the 16. An accept
that finds it full is only counted and
enters the queue as a header-only event once there is room, so its crossing number is
not kept and header 0 gives 0. Its accept number in header 1 still identifies it, and
no accept is ever dropped.
