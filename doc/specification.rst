================================================
Warta-ME motion estimation engine: specification
================================================

1. Design
=========

``vp8_me`` finds the motion of each 16x16 luma macroblock of a 720p30 VP8
encoder against one reference frame. It is a flat IHP SG13G2 block of about
57,000 standard cells and 13 SRAM macros, clocked at 137.5 MHz in its
standard grade and at 150 MHz in its fast grade, one layout for both. Each
macroblock gets a coarse exhaustive search of a 4:1 decimated window over
+/-40 horizontal and +/-20 vertical samples, a full-sample refinement around
the two best coarse hits and the three VP8 predictors, a quarter-sample
refinement of the 16x16 winner with VP8's six-tap filters, and a choice
between 16x16 and the four VP8 splits. Every vector is costed as its SAD plus
lambda times its coded length. The schedule is fixed, so every result leaves
exactly 1,200 cycles after the macroblock's first current beat.

Ports, registers, stream rules and the result format are given in the
interface document (*Warta-ME motion estimation engine: interface*). This
document gives the function that produces the results, the schedule and the
units. The VP8 rules that it takes over are those of the *VP8 Data Format and
Decoding Guide* (RFC 6386), cited below as the guide.

Vectors are pairs (x, y) of two's complement integers, x to the right and y
down. Quarter-sample vectors are written q, whole-sample vectors d, and
q = 4d. Every vector that the engine reports lies within the search range
[-160, 160] x [-80, 80] in quarter samples.

2. Window
=========

2.1 Slots
---------

The reference window of macroblock (mx, my) covers frame columns 16mx-48 to
16mx+63 and frame rows 16my-24 to 16my+39. It is held in eight strip slots of
16 columns by 64 rows. Strips are written to the slots in turn, counting from
the first strip of the frame, so strip number g of the frame (g = 0, 1, ...)
goes to slot g mod 8. The strip of frame column 16mx of macroblock (mx, my)
has the frame number g = my(width_mb+6) + mx + 3, and its slot is the
macroblock's slot s(mx, my) = g mod 8.

Window column w (0 to 127) is column w mod 16 of slot w div 16. Window row r
(0 to 63) is frame row 16my-24+r. A whole-sample displacement d of a sample
of the macroblock at column c, row y (0 to 15) therefore reads window column
(16 s + c + d.x) mod 128 and window row 24 + y + d.y.

2.2 Banks
---------

Window column w lies in bank (w div 4) mod 8 at address
{r[5:0], w[6:5]}, as sample w mod 4 of the 32-bit word (bits 8(w mod 4)+7 to
8(w mod 4)). One read of all eight banks returns the 32 contiguous samples
that start at any multiple of 4, with wrap at 128. A reference beat writes
two words: beat 2r of a strip in slot s writes banks (4s) mod 8 and
(4s+1) mod 8, and beat 2r+1 banks (4s+2) mod 8 and (4s+3) mod 8, all at
address {r, s div 2}.

2.3 Coarse window
-----------------

The coarse window holds C(u, v) for coarse column u (0 to 31) and coarse row
v (0 to 15), the rounded mean of the 4x4 window samples at columns 4u to
4u+3 and rows 4v to 4v+3: C = (sum + 8) >> 4. It is stored two samples a
word, C(2p, v) in bits 7:0 and C(2p+1, v) in bits 15:8, at address {v, p}.
The current block is decimated alike into Q(i, j), with column i and row j
from 0 to 3.

3. Search
=========

3.1 Coarse search
-----------------

The coarse search compares Q with the coarse window at every coarse
displacement (a, b), a from -10 to 10 and b from -5 to 5, 231 positions.
With u0 = 4 s(mx, my), the coarse SAD is

    SADc(a, b) = sum over i, j of | Q(i, j) - C((u0 + a + i) mod 32, 6 + b + j) |

Positions are visited with b outer and a inner, both ascending. The engine
keeps the two best positions by SADc. A position replaces the best one only
with a strictly smaller SADc, and the old best then becomes the second. A
position that does not beat the best replaces the second only with a strictly
smaller SADc than the second's. Before the first position both are empty,
and an empty entry is beaten by any position.

3.2 Predictors
--------------

The predictors follow the guide's near-vector search (section 16.3). The
neighbours are above (mx, my-1), left (mx-1, my) and above-left
(mx-1, my-1). A neighbour outside the frame is treated as intra coded and
skipped. Every neighbour inside the frame is inter coded, and its vector and
split flag are this engine's own final results for it (section 4.6). The
search, with vectors in quarter samples, is as follows.

1. near[0..3] = 0, cnt[0..3] = 0, i = 0.
2. Above: if its vector is not 0, i = i+1, near[i] = vector, cnt[i] += 2.
   Otherwise cnt[0] += 2.
3. Left, then above-left with weight 1 in place of 2: if its vector is not 0,
   it is first appended as near[i+1] (i = i+1) unless it equals near[i], and
   then cnt[i] += weight. Otherwise cnt[0] += weight.
4. If cnt[3] > 0 and near[i] = near[1], then cnt[1] += 1.
5. cnt[3] = 2 (above split) + 2 (left split) + (above-left split), counting
   only neighbours inside the frame.
6. If cnt[2] > cnt[1], swap cnt[1] with cnt[2] and near[1] with near[2].
7. If cnt[1] >= cnt[0], near[0] = near[1].
8. best = near[0], nearest = near[1], near = near[2], each clamped.

The clamp limits x to [-64(mx+1), 64(width_mb-mx)] and y to
[-64(my+1), 64(height_mb-my)], which is the guide's margin of 16 samples
beyond the frame edge. The mode probabilities are
p_i = mode_contexts[cnt[i]][i] for i = 0 to 3, from the guide's default
table (section 16.3), given in section 4.1.

3.3 Full-sample refinement
--------------------------

Full-sample candidates are evaluated in groups of N horizontally adjacent
positions (d.x = x0 to x0+N-1, d.y = y0). Every region below is first shifted
inward so that all of its candidates lie within [-40, 40] x [-20, 20]. With
G = ceil(4/N) groups per row, the regions are as follows, in this order.

============== ============================ ============= ======================
Region         Left column x0               Top row y0    Size (columns x rows)
============== ============================ ============= ======================
Coarse hit 1   4a-2                         4b-2          GN x 4
Coarse hit 2   4a-2                         4b-2          GN x 4
Nearest        dx - floor((N-1)/2)          dy-1          N x 3
Near           dx - floor((N-1)/2)          dy-1          N x 3
Best           dx - floor((N-1)/2)          dy-1          N x 3
Zero           -floor((N-1)/2)              0             N x 1
============== ============================ ============= ======================

Here (a, b) is the coarse hit, and (dx, dy) = ((q.x+2) >> 2, (q.y+2) >> 2) is
the predictor q rounded to whole samples (arithmetic shift). Shifting inward
sets x0 = min(max(x0, -40), 41-width) and y0 = min(max(y0, -20), 21-rows).
Each region is cut into groups row by row from the top, left to right. There
are 8G+10 groups: 18 for N = 4 to 6 and 26 for N = 3. Regions may overlap,
so a candidate can be evaluated twice. This does no harm, because every
tracker below ignores a repeat.

For every candidate the SAD array gives the sixteen 4x4 block SADs, block k
covering rows 4(k div 4) to 4(k div 4)+3 and columns 4(k mod 4) to
4(k mod 4)+3 of the macroblock. Larger partitions sum them. Candidates reach
the trackers in group order, and within a group from left to right. The
trackers are defined in section 4.

3.4 Sub-sample refinement
-------------------------

The 16x16 winner of the full-sample phase, c = 4d, is refined in two steps,
with s = 2 (half sample) and then s = 1 (quarter sample).

1. Evaluate the axial candidates c+(-s,0), c+(s,0), c+(0,-s) and c+(0,s),
   in this order.
2. The better horizontal one h is the first of the two unless the second
   costs strictly less, and the better vertical one v likewise. Evaluate the
   diagonal (h.x, v.y).
3. The new c is the cheapest of c, the four axial candidates and the
   diagonal, taken in this order, where a later one wins only with a
   strictly lower cost.

A candidate outside [-160, 160] x [-80, 80] is still read, but it is never
chosen, neither as h, v nor as the new c. When one candidate of an axial pair
is outside, the other one is h (or v). Both can never be outside, so the
diagonal always lies within the range. Costs are the 16x16 costs of
section 4.2, with the SAD of the interpolated block.

The interpolated block of a quarter-sample vector q is made by the guide's
six-tap filters (section 18.3). With the whole part (q.x >> 2, q.y >> 2) and
the fractions fx = q.x & 3 and fy = q.y & 3, filter index 2fx is applied
horizontally to the 21 rows from two above the block to three below it, and
filter index 2fy vertically to the result. Each pass computes
clamp((sum of tap times sample + 64) >> 7) to 0 to 255, with taps on the
samples at offsets -2 to +3. A zero fraction uses the filter
(0, 0, 128, 0, 0, 0), which passes the sample through. The taps are as
follows.

====== =========================
Index  Taps
====== =========================
0      0, 0, 128, 0, 0, 0
2      2, -11, 108, 36, -8, 1
4      3, -16, 77, 77, -16, 3
6      1, -8, 36, 108, -11, 2
====== =========================

4. Costs and decision
=====================

4.1 Bit costs
-------------

Rates are counted in eighths of a bit. Coding a bit of value 0 with
probability p (out of 256) costs c0(p) = floor(0.5 - 8 log2(p/256)), and a
bit of value 1 costs c1(p) = c0(256-p). A cost is a SAD plus
floor(lambda x rate / 32), with lambda from the LAMBDA register.

The following table gives c0 and c1 for every probability used.

===== ==== ====   ===== ==== ====   ===== ==== ====   ===== ==== ====
p     c0   c1     p     c0   c1     p     c0   c1     p     c0   c1
===== ==== ====   ===== ==== ====   ===== ==== ====   ===== ==== ====
1     64   0      74    14   4      135   7    9      179   4    14
7     42   0      75    14   4      136   7    9      180   4    14
14    34   1      106   10   6      140   7    9      188   4    15
18    31   1      107   10   6      143   7    9      203   3    18
28    26   1      110   10   6      145   7    10     204   3    18
34    23   2      111   10   7      146   6    10     206   3    19
39    22   2      119   9    7      147   6    10     208   2    19
56    18   3      121   9    7      148   6    10     214   2    21
57    17   3      128   8    8      150   6    10     223   2    24
60    17   3      129   8    8      156   6    11     225   1    24
64    16   3      130   8    8      159   5    11     228   1    26
65    16   3      132   8    8      162   5    12     230   1    26
68    15   4      134   7    9      164   5    12     234   1    28
                                     170   5    13     235   1    29
                                     172   5    13     236   1    29
                                     178   4    14     239   1    31
                                                       254   0    56
===== ==== ====   ===== ==== ====   ===== ==== ====   ===== ==== ====

The guide's default tables that this engine uses are repeated below.

================================ =================================================
Table (guide section)            Values
================================ =================================================
Mode contexts (16.3), rows       7 1 1 143 / 14 18 14 107 / 135 64 57 68 /
cnt = 0 to 5, columns i = 0 to 3 60 56 128 65 / 159 134 128 34 / 234 188 128 28
Split type (17.2, mbsplit)       110 111 150
Sub-vector reference (17.2)      normal 147 136 18 / left zero 106 145 1 /
                                 above zero 179 121 1 / left and above equal
                                 223 1 34 / left and above zero 208 1 1
Vector, row component (17.2)     is_short 162, sign 128, short tree
                                 225 146 172 147 214 39 156, long bits
                                 128 129 132 75 145 178 206 239 254 254
Vector, column component (17.2)  is_short 164, sign 128, short tree
                                 204 170 119 235 140 230 228, long bits
                                 128 130 130 74 148 180 203 236 254 254
================================ =================================================

4.2 Vector and mode rates
-------------------------

A vector difference e is coded against the best predictor, e = q - best, row
component with the row table and column component with the column table. The
rate of a component of magnitude m is:

- m < 8: c0(is_short), plus the short tree bits of m (bit 2 with probability
  t0, then bit 1 with t1 if bit 2 is 0 or t4 if it is 1, then bit 0 with t2,
  t3, t5 or t6 for the four pairs in that order), plus 8 for the sign if m > 0.
- m >= 8: c1(is_short), plus long bits 0, 1, 2 and 9 down to 4, each bit i
  with probability l_i, plus bit 3 with l_3 only if m > 15, plus 8 for the
  sign.

mvrate(e) is the sum of the two components' rates. The 16x16 mode rates,
with the probabilities p_0 to p_3 of section 3.2, are:

======= ===========================================================
Mode    Rate
======= ===========================================================
ZERO    c0(p_0)
NEAREST c1(p_0) + c0(p_1)
NEAR    c1(p_0) + c1(p_1) + c0(p_2)
NEW     c1(p_0) + c1(p_1) + c1(p_2) + c0(p_3) + mvrate(q - best)
SPLIT   c1(p_0) + c1(p_1) + c1(p_2) + c1(p_3)
======= ===========================================================

rate16(q) is the least rate of the modes that give q: ZERO if q = 0,
NEAREST if q = nearest, NEAR if q = near, and NEW always. mode16 reports that
mode, the first in the order ZERO, NEAREST, NEAR, NEW on a tie. The 16x16
cost is cost16(q) = SAD16(q) + floor(lambda x rate16(q) / 32).

4.3 Full-sample trackers
------------------------

The 16x16 tracker keeps the candidate of least cost16, where a later
candidate wins only with a strictly lower cost.

Each 4x4 block keeps three held candidates and each larger split partition
(two 16x8, two 8x16 and four 8x8) keeps two, with their SADs, ranked by the
key SAD_P(d) + floor(lambda x mvrate(4d - best) / 32). A candidate whose
vector equals a held one is ignored. Otherwise it is inserted before the first
held candidate whose key is strictly greater, or into the first empty place,
and the last one drops out when the list is full. Every partition also keeps
its SAD at the zero vector, which the zero region always evaluates.

4.4 Split decision
------------------

A split type divides the macroblock into partitions in the guide's order:
16x8 into top and bottom, 8x16 into left and right, 8x8 into four quarters in
raster order and 4x4 into sixteen blocks in raster order. Its partitions are
decided one at a time in that order. For a partition whose top-left 4x4
block is k:

- The left vector L is that of block k-1 if k mod 4 > 0, as decided earlier
  in this split type. Otherwise it is block k+3 of the left macroblock's final
  vectors (section 4.6), or 0 at the frame's left edge.
- The above vector A is that of block k-4 if k >= 4. Otherwise it is block
  k+12 of the above macroblock's final vectors, or 0 at the frame's top edge.
- The context is, in this order: left and above zero if L = A = 0, left and
  above equal if L = A, above zero if A = 0, left zero if L = 0, and normal
  otherwise. It selects the probabilities r_0, r_1 and r_2.

The partition's options, each with its vector, SAD and rate, are:

====== ================================== ============================================
Option Offered when                       Rate
====== ================================== ============================================
LEFT   L is 0 or a held vector (times 4)  c0(r_0)
ABOVE  A is 0 or a held vector (times 4)  c1(r_0) + c0(r_1)
ZERO   always                             c1(r_0) + c1(r_1) + c0(r_2)
NEW    always, with the first held one    c1(r_0) + c1(r_1) + c1(r_2) + mvrate(4h - best)
====== ================================== ============================================

The SAD of an option is that of the held candidate with its vector, or the
zero SAD for the zero vector. Each option costs SAD + floor(lambda x rate /
32). The cheapest wins, and on a tie the first in the order LEFT, ABOVE, ZERO,
NEW. The partition then carries that option's vector.

The cost of a split type is the sum of its partitions' costs plus
floor(lambda x (SPLIT rate + type rate) / 32), with the type rates below.
The best split is the cheapest, and on a tie the first in the order 16x8,
8x16, 8x8, 4x4.

====== ==================================
Type   Rate
====== ==================================
16x8   c1(110) + c1(111) + c0(150)
8x16   c1(110) + c1(111) + c1(150)
8x8    c1(110) + c0(111)
4x4    c0(110)
====== ==================================

4.5 Mode
--------

The mode is 16x16 when cost16 is at most the best split's cost, and that
split otherwise.

4.6 Final vectors
-----------------

A macroblock's final vectors, used by its right and lower neighbours, give
every 4x4 block the 16x16 vector if the mode is 16x16, and its partition's
vector (times 4) otherwise. Its vector for the predictors is the 16x16 vector,
or that of block 15 for a split mode, and its split flag is set for a split
mode. The above-row store keeps, for each macroblock of the row above, this
vector, the split flag and blocks 12 to 15. The left macroblock's vector,
split flag and blocks 3, 7, 11 and 15 are kept in registers.

5. Schedule
===========

5.1 Phases
----------

Every phase has a fixed length, counted from t = 0, the first current beat.
The engine is built with N = 3. The following table gives each phase at
N = 3 as measured in simulation of the workload run, with the planned budget
at N = 4 for comparison.

============== =================================================== ============= ============
Phase          Work                                                Ends at t     Budget N = 4
                                                                   (N = 3)
============== =================================================== ============= ============
Load           32 current beats, coarse line buffer prefill        64            64
Coarse         11 coarse rows of 12 words, 21 positions at 2 a     202           204
               cycle, 12 cycles a row
Predictors     near-vector search and rates, in parallel           92            before 204
Full sample    13 (9 at N = 4) interleaved group pairs of 32       626           504
               cycles, with fill
Sub sample     10 candidates of 42 cycles, four pipeline drains    1,116         974
Decision       split loops run beside the sub-sample phase, then   before 1,198  about 1,050
               mode choice and final vectors
Result         six beats                                           1,206         1,206
============== =================================================== ============= ============

The window is released when the reads of the last sub-sample candidate have
been issued (t = 1,116 at N = 3). This must be no later than II + 64, the
earliest start of the strip that reuses the oldest slot, which is 1,120 at
N = 3. The initiation interval is therefore 1,024 cycles for N = 4 to 6 and
1,056 for N = 3, and at N = 3 the margin is four cycles.

5.2 Pipeline rules
------------------

Consecutive macroblocks overlap only in that the decision and result phases
of macroblock n run while macroblock n+1 loads and starts its coarse search.
The decision of macroblock n must end before the full-sample phase of
macroblock n+1 begins, because that phase needs n's final vectors for its
predictors. The decision unit computes the predictors of macroblock n+1
once both its coarse phase has started and the decision of macroblock n has
ended. Each unit keeps its own copy of the macroblock's position and
configuration for every phase that outlasts the next macroblock's first beat.

6. Units
========

6.1 Overview
------------

The design has five units under ``vp8_me``, which holds only wiring. The
following table lists them.

================= ============= ==================================================================
Module            Instance      Contents
================= ============= ==================================================================
me_window         u_window      stream input registers, bank and coarse write paths, decimators,
                                current buffers, coarse search, group table, window read address,
                                capture registers, alignment shifter, current row register
me_sad_array      u_sad         N x 16 absolute differences, 4x4 partial sums of two interleaved
                                groups, sub-sample SAD path
me_interp         u_interp      horizontal and vertical six-tap passes, 8 samples a cycle
me_decision       u_decision    predictors, rate units, trackers, sub-sample control, split
                                loops, mode choice, above-row store, result formatter and
                                result port registers
me_sequencer      u_sequencer   reset synchronizers, APB slave and registers, clock-domain
                                crossings, frame and macroblock counters, stream acceptance,
                                slot tracking, phase timers, status
================= ============= ==================================================================

All signals between units are on ``clk`` and are registered at the sender
unless stated. Vectors are two's complement with the widths given.

The planned size is about 57,000 cells, buffers and ties aside. The
original estimate of about 32,000 cells was made before the units were
written and did not count the held candidates, the filters or the window's
capture registers at their final widths. The following table gives the size
of each unit from the synthesis of the frozen RTL at N = 3, the smallest
accepted value (``unit_cells.rpt`` of the synthesis stage, run r10).

============= ======= ======= ======= ======== =======
Instance      Logic   Flops   Total   Buffers  Macros
============= ======= ======= ======= ======== =======
u_window      10,333  2,837   13,170  1,259    11
u_sad         6,135   1,106   7,241   153      0
u_interp      10,858  1,526   12,384  258      0
u_decision    15,866  6,909   22,775  1,137    2
u_sequencer   1,082   345     1,427   42       0
vp8_me        168     0       168     97       0
Total         44,442  12,723  57,165  2,946    13
============= ======= ======= ======= ======== =======

The decision unit is the largest because it holds every candidate's vector,
SAD and rate for all partitions until the split and mode choices, about
3,000 bits of flops at N = 3. The interpolator's size is set by its sixteen
six-tap filters, eight for each pass. The window manager's size is set by
the alignment shifter, which selects any sample offset of the bank words,
and by the stream input and capture registers.

6.2 Sequencer outputs
---------------------

The following table lists the sequencer's outputs to the other units.

===================== ===== ====================================================================
Signal                Width Meaning
===================== ===== ====================================================================
core_rst_n            1     Synchronized core reset, low in reset
ref_write             1     Write the registered reference beat
ref_slot              3     Its slot
ref_row               6     Its window row
ref_half              1     Its half row (0 columns 0-7, 1 columns 8-15)
cur_write             1     Write the registered current beat
cur_buffer            1     Its current buffer
cur_index             5     Its beat number
mb_start              1     Pulse in the cycle after the first current beat is written
mb_x, mb_y            8, 8  Macroblock position, valid from mb_start to the next
mb_slot               3     Slot s(mx, my)
mb_buffer             1     Current buffer of the macroblock
mb_lambda             8     lambda
mb_edge_clamp         1     EDGE_CLAMP
frame_width_mb        8     width_mb of the frame
frame_height_mb       8     height_mb of the frame
coarse_start          1     Pulse at t = 64
result_start          1     Pulse a fixed number of cycles before beat 0 leaves the port,
                            set so that beat 0 leaves at exactly t = 1,200
===================== ===== ====================================================================

The sequencer receives ``ref_beat`` and ``cur_beat`` (the registered valid
bits) from the window manager and ``search_done`` from the decision unit.

6.3 Window manager to SAD array and interpolator
------------------------------------------------

The following table lists the full-sample row interface. Rows of the two
groups of a pair alternate, group A row 0, group B row 0, group A row 1, and
so on.

===================== ============ ============================================================
Signal                Width        Meaning
===================== ============ ============================================================
fs_valid              1            A row of a group
fs_group              1            0 group A, 1 group B of the pair
fs_row                4            Row 0 to 15
fs_ref                8(N+15)      Reference samples of columns x0 to x0+N+14, first in 7:0
fs_cur                128          Current row, column 0 in 7:0
fs_x0, fs_y0          7, 6         Group origin, whole samples
fs_last               1            The group is the last of the phase
===================== ============ ============================================================

The following table lists the sub-sample row interface to the interpolator.
A candidate takes 42 cycles: rows 0 to 20 from two above the block, each as
two halves.

===================== ============ ============================================================
Signal                Width        Meaning
===================== ============ ============================================================
ss_valid              1            A half row of a candidate
ss_row                5            Input row 0 to 20
ss_half               1            0 outputs 0-7, 1 outputs 8-15
ss_ref                104          13 samples from output column -2, first in 7:0
ss_cur                64           Current half row ss_row-5 (valid for ss_row >= 5)
ss_frac_x, ss_frac_y  2, 2         Fractions of the candidate
===================== ============ ============================================================

6.4 SAD array and interpolator outputs
--------------------------------------

The interpolator gives ``ip_valid``, ``ip_pred`` (64), ``ip_cur`` (64) and
``ip_last`` (the last half row of a candidate) to the SAD array's sub-sample
path. The SAD array gives the decision unit the following.

===================== ============ ============================================================
Signal                Width        Meaning
===================== ============ ============================================================
ps_valid              1            One band of 4x4 SADs of a group
ps_band               2            Block row 0 to 3
ps_x0, ps_y0          7, 6         Group origin
ps_sad                48N          12-bit SAD of candidate c, block column b at 12(4c+b)
ps_last               1            Last band of the last group of the phase
sub_valid             1            A sub-sample candidate's SAD
sub_sad               16           Its 16x16 SAD
===================== ============ ============================================================

6.5 Decision unit to window manager
-----------------------------------

The decision unit gives the predictors and drives the sub-sample reads, as
the following table lists.

===================== ============ ============================================================
Signal                Width        Meaning
===================== ============ ============================================================
pred_nearest          20           Clamped nearest vector {y, x}, quarter samples, 10 bits each
pred_near             20           Clamped near vector
pred_best             20           Clamped best vector
pred_valid            1            Predictors valid, before the full-sample phase starts
sub_request           1            Request reads for a candidate
sub_vector            20           Candidate vector {y, x}, quarter samples
sub_ready             1            From the window manager: a request can be taken
search_done           1            Pulse to the sequencer once the reads of the last sub-sample
                                   candidate are issued
===================== ============ ============================================================

7. Floorplan and clocking
=========================

7.1 Clocks and resets
---------------------

``clk`` (7.272 ns at the standard grade, 6.666 ns at the fast grade)
clocks the stream ports and the whole datapath, and
``pclk`` (20 ns) the APB slave and register file. They are asynchronous.
Configuration crosses from pclk to clk as held data qualified by a
synchronized toggle and acknowledged back, commands cross as toggles, and
status returns through two-flop synchronizers. Each domain receives the
other's reset level through a two-flop synchronizer as an in-reset flag, and
toggles from the other domain pass two more flops, so that the flag is set
before a toggle changed by that reset arrives. While the flag is set, the
receiver ignores the toggle and lets its last-seen copy follow it.

Each reset must be held low for at least 160 ns, eight pclk or 22 clk
cycles (interface document, section 9, which gives what each reset does).
The delayed reset of the held configuration below needs three pclk cycles
of it, and the in-reset flags two or three cycles of the other clock.

No register is reset by the other domain's reset. The in-reset flag
synchronizers have no reset at all, so each flag changes only at an edge of
its own clock and follows the other reset through both resets. The pclk
domain's flag takes one more flop, so that CORE_RESET covers the first pclk
cycle after ``rst_n`` rises.

The held configuration (``config_toggle``, ``config_lambda`` and, in the edge
clamp revision, ``config_edge_clamp``) is reset by the APB reset delayed by
three pclk flops without reset. The core's flag of the APB reset is set by the
third clk edge after ``presetn`` falls, and the delayed reset asserts at the
third pclk edge at the earliest, 40 ns after the fall, so the held copy never
changes while the core may take it. The core takes it when a toggle arrives,
and on leaving its own reset only while the flag is clear. A write to LAMBDA
or CONTROL leaves a transfer pending, whatever its value. The pending flag is
reset by the APB reset itself, so a write answered in the first cycles after
that reset is kept, and the held copy is loaded from the registers once the
previous transfer has been acknowledged, the core is out of reset and the
held copy's delayed reset has ended. A transfer whose access phase is seen
without its setup phase, because it was held over the APB reset, is answered
with PSLVERR and has no effect.

In scan shift (mode ``shift``) both clocks run at 25 MHz with ``scan_en``
and ``scan_mode`` high. Clock gates have a test enable tied to
``scan_mode``, and ``scan_mode`` bypasses the reset synchronizers and the
delay of the held configuration's reset.

7.2 Reset crossing registers
----------------------------

Release 1.2 changed the registers and gates of the following table, all in
``u_sequencer``. It adds four registers to each revision, and the base loses
``config_edge_clamp``. The chains are those of the final layouts
(``chains.txt`` of the layout ECO stage, run r16), the same in both
revisions, and each new register sits on an existing ungated pclk leaf.

=============================== ====== ======================== ===== ===============================================
Register or gate                Clock  Reset                    Chain Change in release 1.2
=============================== ====== ======================== ===== ===============================================
u_receiver.u_apb_alive_sync     clk    none                     3     Data input is the APB reset level, which was
(first, second)                                                       the reset of both flops
u_registers.u_core_alive_sync   pclk   none                     7     Data input is the core reset level, which was
(first, second), core_alive                                           the reset of all three flops
u_registers.hold_reset[2:0]     pclk   none                     7     New: the delayed APB reset of the held copy
hold_rst_n multiplexer          -      -                        -     New: ``scan_mode`` selects the APB reset, else
                                                                      hold_reset[2]
u_registers.config_toggle,      pclk   hold_rst_n               7     Reset by hold_rst_n, which was the APB reset
config_lambda[7:0]
u_registers.config_pending      pclk   hold_rst_n               7     New: a LAMBDA or CONTROL write since the last
                                                                      transfer
u_registers.config_edge_clamp   pclk   hold_rst_n               7     Reset by hold_rst_n. Unread in the base, where
                                                                      synthesis removes it; the base compared it with
                                                                      CONTROL in release 1.1
u_receiver lambda load enable   clk    -                        -     The load on leaving core reset is gated by the
                                                                      APB flag
=============================== ====== ======================== ===== ===============================================

The five flops whose reset was removed keep the instance names of release 1.1
(with the ``$_DFF_PP0_`` suffix), so that the layout ECO keeps them in place.

Release 1.3 changed the registers and gates of the following table in
``u_sequencer.u_registers`` of both revisions (design review S7 and S8). It
adds no register, and every chain is that of release 1.2 (``chains.txt`` of
the layout ECO stage).

=============================== ====== ======================== ===== ===============================================
Register or gate                Clock  Reset                    Chain Change in release 1.3
=============================== ====== ======================== ===== ===============================================
config_pending                  pclk   APB reset                7     Reset by the APB reset, which was hold_rst_n
Transfer condition              -      -                        -     Also waits for hold_reset[2], so the held copy
                                                                      changes only once its own reset has ended
Answer decode                   -      -                        -     A transfer seen in its access phase without
                                                                      its setup phase writes and reads nothing and
                                                                      answers with PSLVERR
=============================== ====== ======================== ===== ===============================================

Release 1.4 changes no register or gate of either revision. The base
gains spare cells, among them 56 spare flops threaded into the chains
(floorplan document, section 6), and the edge clamp revision carries its
release 1.3 logic on those spares. Its eleven registers of the table in the
revisions and layout ECOs (section 9) sit on spare flops whose output nets carry the
registers' names.

Release 2.0 changes no register of this section. Its clock gates and bank
read enables (section 8) lie in the core clock domain, outside the
crossings.

7.3 Floorplan
-------------

The outline, macro placement, channels and pin order are derived in the
floorplan document (*Warta-ME floorplan*).

8. Power
========

Release 2.0 reads only the window banks that hold samples in use, and
clocks register groups only in the cycles in which they load. Every output,
valid or not, is the same in every cycle as in release 1.4, and so are the
schedule, the throughput and the result latency. Each clock gate is the
latch-based cell behind ``clock_gate``, whose test enable is ``scan_mode``,
so that every flop is clocked in scan shift and capture.

8.1 Window bank reads
---------------------

A read of the full-sample phase uses the N + 15 samples from its read column
and a sub-sample half row uses 13, so the read sequencer enables only the
banks that hold them: five or six of the eight in the full-sample phase and
four in the sub-sample phase. Each bank's MEN and REN stay on one net, its
read enable. A bank that is not read keeps its last output, which the
alignment shifter does not select into a sample in use.

8.2 Clock gates
---------------

The following table gives each gated register group and the condition under
which its clock runs. A group whose condition is the enable that its
registers already had loads exactly as before. A group clocked by a valid
flag holds its old value where it used to load a value that nothing reads.

===================================== ============================================= =====================
Registers                             Clock runs when                               Before release 2.0
===================================== ============================================= =====================
Capture registers of the 13 memories  the memory was read or written on the         loaded every cycle
                                      previous edge
``ref_hold``, reference quad sums     ``ref_valid_port``                            same enable
``cur_hold``, current quad sums       ``cur_valid_port``                            same enable
Bank and coarse write address, data   ``ref_write``                                 same enable
``current_store``                     ``cur_write``                                 same enable
``cur_coarse``                        ``cur_write`` on a decimated row              same enable
Coarse line buffer ``line[k]``        search active or a fill of buffer k           same enable
Coarse current block                  ``coarse_start``, or search active at a       same enable
                                      slot's end
Shifter outputs and ``samples``       a full-sample or sub-sample read returns      same enable
``current_low``, ``current_row``      their load flags                              same enable
Interpolator stage 1 (horizontal      ``ss_valid``                                  loaded every cycle
terms, row fields)
Interpolator stage 2 (horizontal      ``first_valid``                               loaded every cycle
results, row fields)
Interpolator stage 3 (line buffer,    ``second_valid``                              line buffer: same
vertical terms, current row)                                                        enable
Interpolator stage 4 (vertical        ``third_valid``                               loaded every cycle
results, ``ip_cur``)
SAD differences, row fields           ``fs_valid``                                  loaded every cycle
SAD row sums, row fields              ``diff_valid``                                loaded every cycle
SAD band sums ``ps_*``, ``acc_a``,    their enables                                 same enable
``acc_b``
Sub-sample differences, row sum       ``ip_valid``, ``sub_diff_valid``              loaded every cycle
Sub-sample ``sub_acc``, ``sub_sad``   their enables                                 same enable
===================================== ============================================= =====================
