==================================================================
r25: release run of 2.0, both SIGNOFF PASS, every own check passes
==================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit f20b683 beside the project's locked limits, with ``build/`` a link
to an empty folder, from 17:23 to 19:24 (2 h 00 min; the extra DRC rules,
the strict antenna deck and a mutant proof ran beside it on the same
machine). The run synthesized the release 2.0 RTL, built base 2.0 through
the whole flow with its spares, built release 1.4's base from its commit
(``make release-1.4``, DEF ``6e40a4f0`` as released) as the start of base
2.0's frozen check, built the edge clamp revision 2.0 on base 2.0 in metal
only, and ran the sign-off command with its release bars and the project's
own checks on the base and then on the revision, then the power check.
Both revisions ended SIGNOFF PASS (31 checks each) with the lock compared,
and ``make signoff`` ended with exit 0: every own check passed.
``r25_signoff_summary.txt`` holds the excerpt.

Base 2.0's DEF is ``e223fbb3``, as in r23 and r24; the revision's is
``aacaec3e``, as on the dev build of commit 686fe72, which mended the
failure of r24 (run r24, section 5). The dev build in the working checkout
holds the same two DEFs; the reports of sections 4 and 7 were made on it.

2. Results
==========

The following table gives the main figures of the release run, from the
sign-off command's report of each revision, beside release 1.4's (r21).

=============================== ============== ================= =================
Figure                          Release 1.4    Base 2.0          Revision 2.0
=============================== ============== ================= =================
Verdict                         PASS, PASS     SIGNOFF PASS (31) SIGNOFF PASS (31)
Power, workload, command        104.38 mW      70.93 mW          70.99 mW
Power, counted estimate         111.02 mW      79.62 mW          79.67 mW
Setup, slow corner with OCV     +1.078 ns      +0.239 ns         +0.175 ns
Hold                            +0.049 ns      +0.041 ns         +0.042 ns
IR drop                         0.33%          0.20%             0.20%
Clock skew (sign-off)           (r21)          0.316 ns          0.308 ns
Frozen against                  (r21)          base 1.4, 6 of 6  base 2.0, 9 of 9
Goals                           (r21)          4 of 4            5 of 5, cells
                                                                 changed 0
Mutants, all and control        30/30, 17/20   29/30, 17/20      29/30, 17/20
Equivalence checker             EQUIVALENT     EQUIVALENT, 131 s EQUIVALENT, 99 s
Throughput, latency (bench)     1,066.6, 1,200 1,066.6, 1,200    1,066.6, 1,200
=============================== ============== ================= =================

``make power-check`` gave each revision's counted estimate against release
1.4's:

.. code-block:: text

   power_check: vp8_me sign-off figure 70.935 mW, counted estimate 79.616 mW
   power_check: reference 111.015 mW (run r21), limit 0.90 x = 99.913 mW
   power_check: PASS estimate is 71.7 % of the reference
   power_check: vp8_me_eco sign-off figure 70.988 mW, counted estimate 79.670 mW
   power_check: reference 111.061 mW (run r21), limit 0.90 x = 99.955 mW
   power_check: PASS estimate is 71.7 % of the reference

Both revisions are 32.0% below release 1.4 by the command's figure and
28.3% below it by the counted estimate.

3. Power before and after
=========================

``make power-compare`` read the sign-off output of r21 (release 1.4) and
of this run for each revision (``build/power/*_against_1.4.txt``). The
following excerpt is base 2.0's; the revision's differs by less than
0.06 mW on every line.

.. code-block:: text

   item                 before mW  after mW  change mW  change %
   power                  104.382    70.935    -33.447     -32.0
   internal power          83.191    54.501    -28.690     -34.5
   switching power         21.172    16.415     -4.757     -22.5
   leakage power            0.019     0.019     -0.000      -1.4
   clock power             19.346    15.648     -3.698     -19.1
   sequential power        52.990    36.444    -16.546     -31.2
   combinational power     10.533     8.749     -1.785     -16.9
   macro power             21.513    10.094    -11.419     -53.1
   counted estimate       111.015    79.616    -31.399     -28.3

   by kind
   clock tree              19.070    15.207     -3.863     -20.3
   clock gates              0.275     0.441     +0.166     +60.2
   flops behind a gate      1.757    15.703    +13.946    +793.7
   ungated flops           51.233    20.741    -30.492     -59.5
   logic                   10.533     8.749     -1.785     -16.9
   memory macros           21.513    10.094    -11.419     -53.1

   by unit, largest changes
   u_sad                    9.692     4.836     -4.856     -50.1
   top level: clock tree   18.916    15.052     -3.864     -20.4
   u_window.u_coarse_search 5.641     2.147     -3.495     -61.9
   u_interp                 9.048     5.907     -3.142     -34.7
   u_window.u_bank_0 to _7 19.562     7.251    -12.311     -62.9
   u_window                 4.787     3.243     -1.544     -32.3
   u_interp.g_horizontal[*] 2.343     1.220     -1.123     -47.9
   u_interp.g_vertical[*]   1.996     1.013     -0.983     -49.2
   u_window.u_align         3.370     2.554     -0.816     -24.2
   u_decision.u_above_0, _1 0.841     0.141     -0.700     -83.2
   u_window.u_reader        1.175     1.261     +0.086      +7.3

   by memory, access lines
   eight bank macros (reported)   17.168     5.715    -11.453    -66.7
   eight bank macros (counted)    23.384    13.978     -9.406    -40.2
   all memories (reported)        21.017     9.566    -11.451    -54.5
   all memories (counted)         27.650    18.247     -9.402    -34.0

The unit lines of the eight banks and of the two above-row memories are
sums of the report's lines for each. The other memories' lines do not
change: the current and coarse memories keep their reads.

The following table gives each fix that release 2.0 took from run r22's
candidates (specification, section 8), with the saving that r22 expected
and the saving measured here on base 2.0 by the command's figure. A fix's
measured saving is the change of the units that it touches, as the last
column says; the counted estimate differs only in the memory rows.

=================================== ========= =============== ==========================================
Fix (r22 candidate)                 Expected  Measured        Units summed
=================================== ========= =============== ==========================================
(a) Per-bank read enables           11.4, 9.3 11.42, counted  memory macros
                                              9.40
(a) Capture registers clocked after 1.5       1.59            eight bank units less their macros, two
a read                                                        above-row units
(b) Coarse search line and current  3.8       3.89            coarse search, coarse memory unit, both
block                                                         current units
(b) Interpolator stages             6.4       5.25            interpolator with its horizontal and
                                                              vertical arrays
(c) SAD array stages                4.6       4.86            SAD array
(c) Window input holds, address and 2.4       2.36            window top, alignment shifter
write registers, shifter outputs
(d) Clock tree                      2 to 4    3.86            top-level clock tree
=================================== ========= =============== ==========================================

These rows add up to 33.09 mW of the 33.45 mW; top-level buffers and small
changes elsewhere give the rest. The 40 new clock gates take 0.06 mW
together, and the bank read sequencer 0.09 mW more than before.

4. Paths into the new enables
=============================

``make enable-paths`` reported the slack of every clock gate enable
(``GATE`` of each ``sg13g2_slgcp_1``) and every memory enable (MEN, REN,
WEN of each port not tied by a tie cell) of both layouts, on the dev build
with the release's DEFs, with the layout's own extraction: setup at the
slow corner and hold at the fast one in mode func. Its worst slacks are
those of the layout's own timing, not the sign-off command's (base 2.0:
+0.236 ns setup, +0.080 ns hold in mode func there). 40 of the 168 clock
gates are new in release 2.0 (release 1.4's DEF has the other 128).

============================== ============================================ ==================
Pins                           Worst setup (slow)                           Worst hold (fast)
============================== ============================================ ==================
All 168 clock gate enables     +0.684 ns (base), +0.686 ns (revision):      +0.310 / +0.309 ns
                               a gate of the decision unit's tracker, from
                               release 1.4
40 new clock gate enables      +3.923 / +3.918 ns, the alignment shifter's  +0.310 / +0.309 ns,
                               row gate                                     SAD array's
                                                                            sub-sample
                                                                            accumulator gate
48 memory enables              +3.803 / +3.795 ns, bank 6's read MEN from   +0.127 / +0.126 ns,
                               the read sequencer's ``read_banks[6]``       current memory 0's
                                                                            REN
============================== ============================================ ==================

The new enables leave at least 3.7 ns of setup slack; the base's worst
path (+0.24 ns by sign-off) does not run through them. Each bank's read
enable flop drives MEN and REN on one net of its own, up to 135 fF with
0.85 ns of slew at the slow corner, within the kit's limits.

5. Spares
=========

The following lines give the spares of each layout by region, from
``make spare-report`` in this run.

.. code-block:: text

   base 2.0
     region  planned  placed  used  free  freed base  total free  minimum  result
     a           386     386     0   386           0         386      386  ok
     b            62      62     0    62           0          62       62  ok
     c           720     720     0   720           0         720      720  ok
   revision 2.0
     a           386     386   161   225           0         225      160  ok
     b            62      62    13    49           0          49       45  ok
     c           720     720    54   666           0         666      660  ok

The revision uses one spare more in regions a and b than in r24, where the
update had moved ten scan link pins off spare flops (run r24, section 5).
``doc/spares_base.png`` and ``doc/spares_revision.png`` show them, drawn by
``make spare-pictures`` from this run's DEFs (228 spares used: 217 gates and
11 flops; the base picture is the same file as r23's).

6. Own checks
=============

Every own check of ``make signoff`` passed, and each planted fault failed
as it should: the floorplan check and its faults (the memory table among
them), both equivalence proofs, the shift test of all eight chains of both
routed netlists, the four-state checks on RTL and netlist, the clock report
and its faults, the reset crossing check (no path breaks the rule in either
revision; the release 1.1 netlists fail with 13 and 14 paths), the crossing
testbench (six runs) and its fault runs on the release 1.2 sources taken
from release 1.4's commit, the bench fault, the spare report and its fault
(region b taken out), the output trace check (27 runs equal to release
1.4's) and its fault (12 of 12 base runs differ at ``scan_out``), the pin
check of both LEFs against the integration notes' pin table and its fault,
the view check of both revisions and its fault, and the power check and its
fault (99.5% of a reference of 80 mW).

7. Extra DRC rules and antennas
===============================

The release bars leave the kit's extra DRC rules out on a block of over
10,000 cells. ``make drc-extra`` ran the drc check with them on the dev
build's GDS of both layouts (DEFs equal to this run's), side by side on
one core each, from 17:25, each in its own folder, within a limit of 5.5
hours.

Each check ran the kit's extra rules (its maximal rule set) and then the
main rules, one core each. The extra rules ended with 0 errors in 272 rules
on both layouts: after 16,277 s (4 h 31 min) on base 2.0, at 22:16, and
16,635 s (4 h 37 min) on the revision, at 22:13, about an hour longer than
in r24. Base 2.0's check then ran all its main rules and ended PASS (drc,
3 of 3 items, 19,767 s) just inside the limit, with 0 markers in every
report. The revision's check had run its wells and back-end main rules
(0 markers in 9 and 540 rules) when the limit cut it off at 22:55 during
its front-end rules (exit 124), so it has no verdict: ``make drc-extra``
failed. The main rules passed on the revision's layout in this release
run's own drc check. The limit is now 7 hours (commit after this run).

``make antenna-strict`` ran the stricter copy of the kit's antenna deck
(a driver counted only where Metal1 reaches it) on the same two GDS from
17:24 to 18:03: 0 markers in 31 rules on each. ``make antenna-strict-fault``
failed as it should (2 ``Ant.b_Metal1`` markers on one inverter with a long
Metal1 input).

8. Survivor 106 with a longer time-out
======================================

Beside the release run, the proof of mutant survivor 106 that ``make
mutant-proofs`` stages (``tb/proofs/run.sh``) ran once by hand with a
time-out of 3 hours in place of 600 s, in a scratch folder, from 17:30 to
20:30. It ended undecided (TIMEOUT): the PDR engine returned no status,
the bounded check found no difference up to step 11 (it was checking step
11 for over an hour at the end), and the induction step failed, which
decides nothing. The committed proof keeps its 600 s; survivor 106 stays
argued (testbench notes, section 7).

9. Not checked
==============

The revision's drc check with the extra rules has no verdict: the limit
cut it off in its front-end main rules, after its extra rules had ended
with no error. The enable path report times the layout with its own
extraction, not the sign-off command's. The power comparison covers the
workload run only.
