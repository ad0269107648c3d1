=======================================================================
r24: release run of 2.0, both SIGNOFF PASS, revision's shift test fails
=======================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit af66d02 beside the project's locked limits, with ``build/`` a link
to an empty folder. The run synthesized the release 2.0 RTL, built base
2.0 through the whole flow with its spares, built release 1.4's base from
its commit (``make release-1.4``, DEF ``6e40a4f0`` as released) as the
start of base 2.0's frozen check, built the edge clamp revision 2.0 on
base 2.0 in metal only, and ran the sign-off command with its release bars
and the project's own checks on the base and then on the revision, then
the power check. It took 89 minutes. Both revisions ended SIGNOFF PASS (31 checks each),
with the lock compared, but ``make signoff`` failed: the shift test of the
revision's routed netlist (``make eco-scan-sim``) failed on four of its
eight chains. Release 2.0 is therefore not declared by this run (section
5). ``r24_signoff_summary.txt`` holds the excerpt.

Both DEFs equal those of the development run r23 (``e223fbb3`` for base
2.0, ``3b56c680`` for the revision), so the extra DRC runs of section 4,
made on the r23 layouts, stand for these.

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
Clock / sequential power        19.3 / 53.0 mW 15.6 / 36.4 mW    15.7 / 36.4 mW
Setup, slow corner with OCV     +1.078 ns      +0.239 ns         +0.175 ns
Hold                            +0.049 ns      +0.041 ns         +0.042 ns
IR drop                         0.33%          0.20%             0.20%
Frozen against                  (r21)          base 1.4, 6 of 6  base 2.0, 9 of 9
Goal                            (r21)          power_mw <= 94.0  cells changed 0
Mutants, all and control        30/30, 17/20   29/30, 17/20      29/30, 17/20
Equivalence checker             EQUIVALENT     EQUIVALENT, 94 s  EQUIVALENT, 86 s
=============================== ============== ================= =================

``make power-check`` gave each revision's counted estimate against release
1.4's:

.. code-block:: text

   power_check: vp8_me sign-off figure 70.935 mW, counted estimate 79.616 mW
   power_check: reference 111.015 mW (run r21), limit 0.90 x = 99.913 mW
   power_check: PASS estimate is 71.7 % of the reference
   power_check: vp8_me_eco sign-off figure 70.993 mW, counted estimate 79.674 mW
   power_check: reference 111.061 mW (run r21), limit 0.90 x = 99.955 mW
   power_check: PASS estimate is 71.7 % of the reference

Base 2.0's frozen check held ports, pins, pin order, outline and the
TopMetal1 and TopVia1 layers against base 1.4. The revision's held the
cells of base 2.0, fill included, and their places, its clock tree, pins,
pin order and outline and the same layers: the two revisions share every
base layer.

3. Own checks
=============

Every own check of ``make signoff`` but the revision's shift test passed:
the floorplan check and its
planted faults (the memory table among them), both equivalence proofs, the
shift test of every chain of both routed netlists, the four-state checks on
RTL and netlist, the clock report and its faults, the reset crossing check
(no path breaks the rule in either revision; the release 1.1 netlists of
both revisions fail at S4, S6 and the held lambda), the crossing testbench
and its fault runs on the release 1.2 sources taken from release 1.4's
commit, the bench fault, the spare report and its fault, the output trace
check (27 runs equal to release 1.4's) and its fault (12 of 12 base runs
differ at ``scan_out``), and the power check and its fault. The pin and
view checks, which follow the revision's shift test in ``make
eco-signoff``, did not run; on the dev build of commit 686fe72 both pass
on both revisions and their faults fail as they should.

The following lines give the spares of each layout by region, from
``make spare-report``.

.. code-block:: text

   base 2.0
     region  planned  placed  used  free  freed base  total free  minimum  result
     a           386     386     0   386           0         386      386  ok
     b            62      62     0    62           0          62       62  ok
     c           720     720     0   720           0         720      720  ok
   revision 2.0
     a           386     386   160   226           0         226      160  ok
     b            62      62    12    50           0          50       45  ok
     c           720     720    54   666           0         666      660  ok

4. Extra DRC rules
==================

The release bars leave the kit's extra DRC rules out on a block of over
10,000 cells. ``make drc-extra`` ran the drc check with them on both r23
layouts, side by side on one core each, started at 13:09 as soon as both
GDS existed, each in its own folder and within a limit of 4 hours.

The kit's extra-rule deck ended at 16:49 on both layouts, after 3 h 30
min, with no marker in either report (``drc/extra.lyrdb``, 0 items). The
drc check then ran the main rules in the same run, which had not ended when
this record was written, so neither run has a verdict of the sign-off
command; the main rules passed on the same base layout in the release run.
The revision's result is for its layout before commit 686fe72.

5. Shift test of the revision
=============================

The shift test of the revision's routed netlist failed on chains 2 to 5,
with 89 to 103 of 200 bits wrong each, and passed on the other four:

.. code-block:: text

   chain 2 on clk 1809 flops: 200 bits checked, 103 wrong
   chain 3 on clk 1808 flops: 200 bits checked, 100 wrong
   chain 4 on clk 1809 flops: 200 bits checked, 100 wrong
   chain 5 on clk 1808 flops: 200 bits checked, 89 wrong
   ERROR: tb/scan_shift_tb.sv:138: SCAN FAIL 4 of 8 chains

Base 2.0's spare flops are stitched into the chains before the clock tree,
and hold repair put buffers on ten scan links out of spare flops. The
revision's netlist has no spares, so its netlist update took those
buffers' inputs off the spare flops and onto the flops before them, and the
revision's stage carried the ten moves out: the spare flops fell out of
their chains while the chain listing still held them. The sign-off command
does not trace chains, so it passed. The r23 dev run had not run this
test on the revision.

Commit 686fe72 keeps every pin that the update takes off a spare's output
(``scripts/spare_patch.py``): the revision then moves no such pin, and its
shift test passes on all eight chains on the dev build. Base 2.0 is
unchanged (DEF ``e223fbb3``); the revision's DEF is now ``aacaec3e``, with
the same worst slack after the stage (+0.466 ns). The revision's figures
in ``runs/signoff.csv`` were renewed on it with ``--record``. A release run
of that commit has not been made.

6. Not checked
==============

No release run covers commit 686fe72. The extra DRC rules ran on the r23
layouts only, so the revision's result stands for its earlier layout, which
differs from the current one in ten reconnected scan link inputs, and the
drc check that ran them had given no verdict yet.
