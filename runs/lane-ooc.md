# Network lane, out of context

One lane is synthesized and placed alone at 133 MHz, a third above the array clock, so
that the full device can take margin back. `make lane-ooc SEED=n` runs flow/lane/Makefile
from the repository root:

    yosys: read_verilog -DSYNTHESIS <rtl/lane/lane*.v> flow/lane/lane_ooc.v
           synth_ecp5 -nodsp -nowidelut -top lane_ooc
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133
           --placer static --seed n --timing-allow-fail
           --pre-pack flow/lane/chain_ends.py --pre-place flow/lane/floorplan.py
           --report ... --detailed-timing-report

`lane_ooc` registers every lane port, as the window cutter, loader and calibration unit
will, and takes the window's bank in four copies like the window cutter. floorplan.py keeps
the lane in the die's right half (x 66 to 124, y 1 to 70), which is where the full design
puts lane 1: its 72 multiplier sites are exactly the lane's 72, convolution unit j takes
row (10, 34, 58)[j] and the dense multipliers the eight sites left in each row. The port
registers of `lane_ooc` are left free. The run goes on when timing fails so that its
report exists; flow/lane/check_ooc.py then fails the target, and flow/lane/stage_slack.py
lists the worst arrival per pipeline stage. A lane run that takes longer than 30 minutes
is stopped and fails (below). The parameter store and loader have their own top
(`param_ooc`) in the same target.

## Final figures

| Resource (one lane) | Run J | Run I (before) |
|---|---|---|
| TRELLIS_COMB after packing | 12,669 | 14,142 |
| LUT4 before packing | 12,667: 671 logic, 10,250 carry, 1,164 RAM, 582 RAM write | 14,140: 1,096 logic, 11,298 carry, 1,164 RAM, 582 RAM write |
| LUT sites, LUT4 + 2 per CCU2C + 2 per TRELLIS_DPR16X4 | 11,503 | 12,976 |
| Flip-flops | 7,572 | 7,988 |
| MULT18X18D | 72 (48 convolution, 24 dense) | 72 |
| TRELLIS_DPR16X4 | 291 | 291 |
| Block RAM | 0 | 0 |

Both lanes take 25,338 LUTs after packing, 2.5 % below the 26,000 of the plan and 15 %
above the 22,000 of the specification's estimate. The LUT sites are counted the way the
lane's area has been tracked between runs, with a 16x4 RAM as two; packing charges it
six (four RAM LUTs and its write slice), which is why the two figures differ by 1,164.
The parameter store and loader take 4 DP16KD (staging, two for the presets, the
loader's read order), 112 LUT4 and 630 flip-flops; run J does not change them.

| Seed | Run H' | Run I | Run J |
|---|---|---|---|
| 1 | 141.1 MHz | placement stalled, stopped | 145.2 MHz |
| 2 | 147.1 MHz | 141.3 MHz | 147.4 MHz |
| 3 | 143.2 MHz | placement stalled, stopped | 142.4 MHz |
| 4 | 145.8 MHz | 147.6 MHz | 143.4 MHz |
| 5 | not run | placement stalled, stopped | not run |
| 6 | not run | 143.2 MHz | not run |

Every completed run met 133 MHz. A stalled run is one whose static placer kept the
multipliers overlapping (MUL overlap 18 to 22 %) for 2,000 to 8,800 iterations, where a
normal run converges in about 600; those were stopped by hand. With the multipliers of
every row bound to fixed sites (below), seeds 1 and 3 converged and gave 146.9 and
150.1 MHz. None of the four run J seeds stalled.

The parameter store and loader reach 166.8 and 167.2 MHz in the array domain and
172.3 MHz in the oscillator domain (seeds 1 and 2). Lines from the seed 2 lane run of
run J:

    chain_ends: opened 534 chain heads and 534 chain tails
    floorplan: 20263 cells in region lane
    floorplan: 16 cells in region conv0
    Info: Max frequency for clock 'clk': 147.43 MHz (PASS at 133.00 MHz)

    stage                    endpoints  failing  worst ns
    t3 layer sums                  918        0      6.78
    t9 dense trees                 990        0      6.67
    t11 dense total and clip       120        0      6.43
    t2 corner rows                 324        0      6.27

## Runs

| Run | Change | LUT | FF | Fmax |
|---|---|---|---|---|
| A | 12 cycles, three adders per stage | 13,727 | 4,006 | 97.1 MHz static, 92.2 heap |
| B | 15 cycles, two adders per stage | 13,702 | 7,088 | 105.8 static, 117.8 heap |
| C | product-field fixes folded into the carry chains | 13,561 | 7,088 | 133.1 static, 123.8 heap |
| D | clips and zero leaves on flip-flop resets, decoded write selects | 13,246 | 7,281 | 110.0 static, 127.6 heap |
| E | offset taps stored, issue step predicted, control copies | 13,227 | 7,306 | 117.9 to 133.3 static (four seeds) |
| E' | E with floorplan.py | 13,227 | 7,306 | 137.5 static |
| F | feature copy beside the dense multipliers, floorplan.py | 17,056 COMB | 7,378 | 143.3 to 150.8 (three seeds) |
| G | chain ends opened, pooling compare hand-mapped | 14,547 COMB | 7,378 | 144.4 to 153.9 (four seeds) |
| H | a multiplier's row pairs and first adder in one chain, asynchronous resets | 14,103 COMB | 7,378 | 144.8 to 146.7 (four seeds) |
| H' | H in the right half of the die | 14,103 COMB | 7,378 | 141.1 to 147.1 (four seeds) |
| I | write bus, bank, token and head input copies, right half | 14,142 COMB | 7,988 | 141.3 to 147.6 (three of six seeds placed) |
| J | pair multipliers, OR leaves, clip in the pooling, trimmed sums | 12,669 COMB | 7,572 | 142.4 to 147.4 (four seeds) |

The LUT column is LUT4 before packing up to run E and TRELLIS_COMB after packing from run
F on; the two differ by the cells nextpnr adds (run G). Fmax is for seed 1 unless a range
is given.

**A.** The first lane issued each window in two cycles and gave its result in slot k+5,
twelve cycles after the first issue, with three adders in most stages. It reached 97 MHz.
The heap run showed the spread: the convolution trees at 10.8 ns (310 of 324 endpoints
failing), the dense trees at 10.3 ns, the dense products at 9.7 ns and the pooling at
10.9 ns, all about 40 % over the 7.5 ns period. Three adder levels take about 6.5 ns in a
small test block but 10 ns or more once the lane is spread over the die, and twelve
cycles leave no room for a fourth stage per layer, so the lane was moved to six
crossings. With the even window issued in phases 0 and 1 and the odd one in 3 and 4,
both then have exactly 15 cycles.

**B.** With two adders per stage only the first convolution sum (t3) failed, at 8.5 to
9.5 ns: 2.8 ns of routing out of the multiplier, then a LUT for the middle field's bit 12
(P[24] ^ h0) and a LUT and a carry-start cell for the high field's borrow, before the two
adders. **C** moved both into the adders' own carry chains (rtl/lane/lane_addx.v) and
t3 fell to 7.2 ns. The worst path became the dense total, clip and head multiplexer (t11).

**D** took the clips to zero, the zero extra leaf of the dense tree and the clearing of an
invalid result into flip-flop synchronous resets, decoded the parameter field once per
lane instead of once per LUT RAM and summed the inputs layers first (37 adders instead of
45). Its worst path ran from the phase register through the step decode to 60 LUT RAM
read addresses and on through the inverters of the offset taps into the multipliers
(9.1 ns), and the dense step select fanned out to 180 multiplexers (7.7 ns). **E** stores
the taps already offset, so the LUT RAM feeds the multipliers directly, predicts the issue
step a cycle early into one register per convolution unit, and gives each neuron its own
copy of its step and clear signals (rtl/lane/lane_copy.v, since yosys merges duplicate
flip-flops even when they are kept).

After E only t3 failed, at 7.8 to 8.0 ns, and the seeds spread from 118 to 133 MHz. The
worst path ran from a multiplier at (114,58) to an adder at (64,41), 4.3 ns of routing:
each multiplier's three fields go to three output trees and the placer had spread one
unit's sixteen multipliers over two of the die's three multiplier rows. floorplan.py
gives each convolution unit its own 36-column stretch of the middle row and the dense
multipliers the bottom row, and constrains nothing else. That gave 137.5 MHz on seed 1,
with the feature register feeding the dense multipliers 24 rows away as the worst path
(3.75 ns of routing and 3.06 ns multiplier setup). **F** adds a copy of each feature
register for the dense multipliers, placed beside them, so the long route falls in the
column max stage, which has the time for it.

**G.** F's packed netlist had 3,824 more TRELLIS_COMB than LUT4s: nextpnr's packer adds a
feed-in cell to every carry chain whose head CIN is connected, even to a constant, and a
feed-out cell to every chain whose last COUT is connected, read or not, and yosys's abc9
step connects both on every chain (956 chains, so 1,912 cells). Every chain of the lane
now starts with a half cell whose LUT is zero, which makes its carry-out independent of
CIN, and flow/lane/chain_ends.py disconnects such heads and all unread tails before
packing. The comparisons of the pooling went onto the same kind of chain. **H** puts a
multiplier's three row pairs and its first adder, all in one pipeline stage, on one chain
(rtl/lane/lane_chain.v), which leaves 638 chains, and makes the resets asynchronous in
assertion like the rest of the design.

**I.** The first full placement of the design (seed 2, static placer) put the array
clock at 48.4 MHz, and the placement-stage report (flow/place_timing.py) showed that most
of the lanes' failing paths were long wires from one register to loads all over the die,
not deep logic:

    740   13.22 ns  u_lane1.wr_data  ->  u_lane1.dense_pair[*].dense_feature[*]
    260   11.16 ns  u_lane1.wr_data  ->  u_lane0.dense_pair[*].dense_feature[*]
    152   12.79 ns  u_seeds.u_windows.win0_bank  ->  u_lane0.conv[*].u_conv
     71   12.36 ns  u_lane0.step_copy[*].u_step  ->  u_lane0.conv[*].u_conv
     46   14.14 ns  u_lane1.tk_q[*]  ->  u_lane1.dense_pair[*].dense_feature[*]
     18   12.24 ns  u_lane1.head_in[*]  ->  u_lane1.head_mult[*].u_id
      6   14.84 ns  u_loader.entry  ->  u_loader.thr[*]

The second line is the worst case: yosys had merged the two lanes' write-data registers,
so one flip-flop wrote the LUT RAMs of both halves of the die. Run I gives every group of
LUT RAMs its own copy of the write bus one stage below the lane's own port register: each
convolution unit, each four features of a dense neuron pair (fifteen groups), each
neuron's bias and the heads. The field is decoded between the two stages, so each copy
holds only its own write enables. Both stages are copy_reg, so neither the lanes nor the
groups can share a register again. A write now lands one cycle later, and the loader
publishes its done sequence two cycles after the end of the read order, when the last
lane write is in its LUT RAM. The read order already ends with six threshold and
calibration words, which the lanes do not take, so nothing had relied on the earlier
landing. The unit testbench now checks that no write is still in flight when a new done
sequence appears, and it fails when the testbench assumes a lane twelve stages deep. The
loader writes its thresholds and calibration factors a cycle after the decode, from a
registered enable and data word, because those registers are placed beside the
calibration unit.

The window's bank comes in four copies (`win_bank[3:0]`), one per convolution unit's
read address and one for the token. The dense read addresses and the neuron bias read
addresses are copied per group from the token a cycle early, each head multiplier pair
gets its own copy of its read address and load strobe, and each head multiplier its own
input register. The clip to zero of h[0..4] is now a LUT in front of those copies rather
than a synchronous reset, which puts the head input stage at 6.68 to 6.96 ns, the worst
stage of one run and the second of the other two. The copies add 610 flip-flops and 39
LUTs to a lane.

Out of context, one lane alone, the long wires of the full design do not appear, so run
I shows what the copies cost rather than what they gain. Seeds 2, 4 and 6 give 141.3,
147.6 and 143.2 MHz against 141.1 to 147.1 MHz for run H' in the same region, and the
write bus is at 4.9 to 5.3 ns.

Three of six seeds of run I stalled in placement, against none of four for run H'
in the same region. The half has exactly the lane's 72 multiplier sites, and the static
placer sometimes cannot spread the last multipliers into the last free sites. As a trial
outside the flow, a pre-place script bound every multiplier to a site: convolution unit j
and the dense multipliers of features 4j to 4j+3, which take unit j's features, to row j,
with every third site dense. Both stalled seeds then placed normally. The flow now stops a
lane run after 30 minutes (`PNR_TIMEOUT`) so that a stall fails the target instead of
hanging it; this was seen to fail with a 5-second limit.

The parameter store's block RAMs have a clock-to-out of 5.05 ns, which with the source
multiplexer and the assembly gave 123.8 MHz. Registering the RAM outputs with no logic in
between gave 132.8 MHz, and registering the loader's read-order RAM the same way gave
166.7 MHz. yosys does not map an extra read register into the DP16KD output register, so
these registers are in the fabric.

**J.** The full design does not route, and the two lanes pack to 29,400 LUTs against the
22,000 of the estimate, so run J takes area out of the lane without touching its port
schedule, its 72 multipliers, the weight banks or any result bit. Almost all of the lane
is carry chain, and a chain pays one half cell per bit of every adder, so the changes
remove adders and bits:

- Pair multipliers (rtl/lane/lane_mul.v, `PAIR`). Every two LUT products that were
  summed next (a neuron's features 2i and 2i+1, a head's multipliers 0 and 1 or 2 and 3,
  a corner's two layers) are now one multiplier that forms its six rows across both
  products, so the pair adder disappears into the rows: 88 half cells for two products
  instead of 106 (signed) or 112 (unsigned). Signed pairs use NAND sign terms (Baugh-Wooley), which keeps
  every row sum unsigned and saves the sign-extension halves; the second product's weight
  is stored with its sign bit inverted and its activation complemented (the odd features
  of the LUT neurons' copy and the odd head inputs), so that the chain's generate stays
  right, and the 4,032 that the NAND terms add is taken back inside by two carries and
  an inverted top bit. The row chain is split in two (30 and 38 halves) because nextpnr
  times the carry through the zero halves between segments: with one chain of 34 cells
  the corner rows were the worst stage of the first trial run, at 7.05 ns.
- OR leaves. The bias and the running sum of a neuron's a side and of each head now enter
  the tree as the OR of two registers, one of them cleared by a synchronous reset while
  the other is used, instead of through an 18-bit multiplexer (216 LUTs).
- The convolution's offset correction is stored uncomplemented and complemented inside
  the chain LUT of its adder (lane_addx `NOT_A`), which removes 90 inverters behind the
  input-sum chains.
- The pooling clip: a negative output is cleared by the output register's synchronous
  reset and an output above 63 enters the comparison as a saturation input ORed into the
  chain LUT (lane_max), which removes the six clip LUTs per output.
- Sum widths from the ranges: a pair of dense products lies in -4,032 to 3,906, so a
  neuron's a side (bias and six pairs) stays within -56,960 to 56,203 (17 bits) and its b
  side within 16 bits; a head sum lies in -52,928 to 52,297 (17 bits). Only the neuron
  total keeps 18.
- The dense DSPs' overlap fixes (P[11] XOR h0) ride in the pair adders' LUTs and carry-in
  (lane_addx, XOR on the top bit and carry-in `c0 ^ c1`), which also takes a LUT level
  off the t8 path from the multiplier's output register.

| Part (one lane, LUT sites) | Run I | Run J |
|---|---|---|
| Dense products and product pairs | 4,740 | 4,080 |
| Neuron trees and totals | 1,555 | 1,317 |
| Convolution units | 5,217 | 4,869 |
| Input sums | 446 | 356 |
| Heads, write decode and the rest | 1,018 | 881 |
| Lane | 12,976 | 11,503 |

| Step (yosys synth_ecp5 -nodsp -nowidelut on `lane`) | LUT4 | CCU2C | DPR16X4 | LUT sites |
|---|---|---|---|---|
| Run I | 1,096 | 5,649 | 291 | 12,976 |
| pair multipliers, OR leaves, uncomplemented correction | 851 | 5,169 | 291 | 11,771 |
| clip in the output register and the comparison | 685 | 5,169 | 291 | 11,605 |
| trial: DSP operand high part from the loader | 685 | 5,073 | 315 | 11,461 |
| trial reverted, sums at 17 and 16 bits | 683 | 5,125 | 291 | 11,515 |
| overlap fixes in the DSP pair adders | 671 | 5,125 | 291 | 11,503 |

The trial moved the 7-bit adder that forms each dense DSP's high operand into the
loader and stored the result in the lane's LUT RAM. It saved 144 LUT sites as counted
here, but the wider RAM needed 24 more 16x4 cells, and after packing the lane's slices
came out exactly the same (12,771 COMB and 291 RAMW against 12,723 and 315), so it was
reverted. A deeper change, two adder levels behind the dense DSPs so that the neuron
needs no final add, was not tried: the single adder there already arrives at 6.1 ns
because of the multiplier's clock-to-output time.

Run J meets 133 MHz on seeds 1 to 4 (142.4 to 147.4 MHz). The worst stages are still
the convolution layer sums (6.6 to 6.9 ns), which run J does not change, and the dense
total and head input (6.4 to 7.0 ns), whose adder is now a bit narrower. The
intermediate versions gave 141.7 MHz (seed 1, one row chain), and 136.9 and 136.3 MHz
(seeds 1 and 2, before the DSP overlap fixes).

The unit testbench checks every operand set of both pair multipliers (2^24 each), the
saturated comparison for every pair and flag, and the new adder modes on random operands,
and the two-lane run now fills the bias RAMs' unused step-1 entries. Planted faults, each
in a copy of the RTL: a missing carry of the signed pair, a wrong sign-row LUT, the
comparison ignoring one saturation input, the wrong carry-in function, the top-bit XOR
not reaching the sign extension and a non-inverting `NOT_A` were caught by tb_arith
(4,032 to 16,777,216 errors each); the bias not cleared in step 1, the neuron sums not
cleared, the head sums not cleared, the head bias not cleared, negative outputs not
cleared, the LUT weights stored with one sign bit only and the features not complemented
were caught by tb_lane (1,365 to 2,245 errors of 2,572 checks). The bias fault went
through until the step-1 entries were filled, because the loader writes biases for step
0 only and those entries keep the zero they start with. The four-state Icarus run
(seed 3) passes with no unknown result bit.

## Not checked, and failures

Run I places one lane alone in the right half, with the port registers of `lane_ooc`
free, so it shows neither the lanes sharing a register nor the distance from
the window cutter and loader to the lane. The effect of the copies on the full design's
group lines above has not been measured; that needs the full placement again with both
lanes in their halves. The full-design floorplan gives the lanes y 1 to 79, these runs y 1
to 70. The stalls of the static placer on a full multiplier region are likely to hit
lane 1 in the full design as well, and binding the multipliers to sites is the remedy
these runs support.

Without a floorplan the lane met 133 MHz on one of the two seeds tried in run H and on
one of four in run E, so the full design needs the lane's multipliers placed. The heap
placer with region constraints on the logic as well (the first form of floorplan.py)
found no legal placement, and with the multipliers alone it left two of three seeds
congested for over 20 minutes, so those runs were stopped. nextpnr reports no hold
analysis for these runs.
Run J places the lane alone again, so its effect on the full design's congestion, where
the two lanes pack to about 2,900 fewer LUTs, is not measured.
Opening a chain head relies on the CCU2C behaviour in yosys's simulation model (a half
whose LUT is zero passes its generate); the unit testbench runs the lane with those heads
open in Verilator and Icarus, but no hardware has run it.
