==================================================================
r12: hand-off views and clock figures on each corner's parasitics
==================================================================

1. Run
======

``make final eco-layout THREADS=8`` in the working checkout at commit
228ceb6, after ``flow/common.tcl`` changed and made every stage out of
date. Both revisions were laid out again from synthesis; their final DEFs
equal those of the release run r11 (MD5 ``c5b0fd34`` for the base and
``b0e4db7c`` for the revision). No sign-off run was made on this build.

2. Cause
========

Up to r11 the Liberty views and the clock report read the layout's one
extraction, made with the flow's rules, at every corner. The sign-off
command times the slow corner on the greatest interconnect and the fast one
on the least: its SPEF files of the three corners differ only in their
capacitance unit (1.12, 1 and 0.88 pF). The fast view was therefore timed on
wires about 12% heavier than sign-off's fast corner. Its clock-to-output
came out too slow, which hides hold misses when the chip is timed against
the view, and the slow view and slow clock figures came out too fast.

The kit's own extraction rules for the least and greatest interconnect
were tried first on the r11 layout and gave a median of 2.1 and 2.7 times the
capacitance of the flow's rules per net; the slow view's session then read
-7.127 ns of setup slack. They were not used.

3. Change
=========

``scripts/corner_spef.py`` writes the slow and fast corners' SPEF from the
final extraction, with the capacitance unit of each corner, and nothing else
changed. ``flow/views.tcl`` and ``flow/clock_report.tcl`` read the corner's
SPEF (the typical corner keeps the extraction itself), and
``scripts/clock_table.py`` fails on a report of the slow or fast corner
timed on other parasitics. ``make check-views`` (``scripts/check_views.py``)
holds the three views of each revision to their corners.

4. Results
==========

The following table gives the worst slacks that the view sessions reported,
in ns, before (r11) and after (r12). Sign-off of r11 read +1.079 and
+0.903 ns of setup and +0.048 ns of hold.

=============================== ================= =================
Session                         Base, r11 / r12   Revision, r11 / r12
=============================== ================= =================
slow, setup                     +1.204 / +1.011   +1.148 / +0.846
slow, hold                      +0.126 / +0.164   +0.126 / +0.164
typical, setup / hold           +3.237 / +0.095   +3.237 / +0.095
fast, setup                     +3.397 / +3.414   +3.397 / +3.413
fast, hold                      +0.068 / +0.044   +0.068 / +0.044
=============================== ================= =================

``make check-views`` passed on both revisions (436 delay tables each, fast
< typical < slow), and its planted fault, a fast view carrying the slow
delays, failed on all 436. The clock-to-output at 0.05 ns and 5 fF moved as
follows, in ns (base; the revision is within 4 ps of it).

========= ================= =================
Corner    r11               r12
========= ================= =================
fast      0.396 to 1.468    0.393 to 1.383
typical   0.579 to 2.223    0.579 to 2.223
slow      0.909 to 3.496    0.916 to 3.709
========= ================= =================

The clock report gave the following ``clk`` register figures, in ns. The
integration notes carry the whole table.

=============================== ======================= =======================
Figure                          Base, r11 / r12         Revision, r11 / r12
=============================== ======================= =======================
Slow, least / mean / greatest   1.468 / 1.604 / 1.755   1.469 / 1.607 / 1.760
                                1.519 / 1.660 / 1.809   1.520 / 1.663 / 1.817
Slow skew                       0.286 / 0.290           0.291 / 0.297
Fast, least / mean / greatest   0.665 / 0.725 / 0.791   0.665 / 0.726 / 0.795
                                0.642 / 0.699 / 0.763   0.642 / 0.700 / 0.767
=============================== ======================= =======================

``make clock-report-fault`` passed: a report without its ``pclk`` section
and a fast report that names the typical SPEF both stopped the table.

5. Stricter antenna deck
========================

The kit's antenna deck counts a diode that only a higher metal joins as
protecting the gate on the lower layers too, and the sign-off command's
antenna check does not see such gates. A stricter copy of the deck (the
substitutions that ``make antenna-strict`` makes) was run by hand on the
r11 GDS of both revisions, which equal this run's by their DEF, with
KLayout on one core each: 0 markers in 31 rules for both, in 26 minutes 17 s
and 26 minutes 7 s. The same deck on the fault of ``make
antenna-strict-fault`` (one inverter with a 270 um2 Metal1 wire on its
input) gave 14 markers, Ant.b on every layer from Metal1 to TopMetal2. The
abstract carries antenna values on 175 inputs and 107 outputs; the 16 pins
``apb_pwdata[31:16]`` have no load inside and none.

6. Unchecked
============

The views were not read by a chip-level tool. The setup and hold arcs at
the inputs are not compared between corners by ``make check-views``.
