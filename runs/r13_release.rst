=============================================================
r13: release 1.1, SIGNOFF PASS of both revisions in one run
=============================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 9c45ae6 with an empty build folder, the base and then the edge clamp
revision in one run, in 67 minutes. Release 1.0 (r11) handed off timing
views and clock figures read on the typical parasitics at every corner;
r12 moved them to each corner's own parasitics and added the view check, so
the hand-off changed and the release was run again. The short excerpt is
``r13_signoff_summary.txt``. The command refuses ``--record`` in a release
run (r11 record), so this run compared its figures with the record of r08
and r09 and passed on both levels.

2. Result
=========

Both verdicts were SIGNOFF PASS: ``vp8_me`` with 29 checks passing and
``vp8_me_eco`` with 30. The project's own checks passed: the floorplan check
and its planted faults, the scan shift through all eight chains of both
revisions, the four-state checks, the clock report and its two planted
faults, the route usage, the equivalence proof of the revision's routed
netlist (81 s), the pin table against both abstracts and its planted fault,
and the view check of both revisions and its planted fault. The final DEFs
equal those of r11 and r12 (MD5 ``c5b0fd34`` and ``b0e4db7c``), and so does
the layout picture, byte for byte. The following table gives the main
figures, each equal to r11's.

================================= ======================= =======================
Figure                            Base                    Revision
================================= ======================= =======================
Verdict                           PASS, 29 checks         PASS, 30 checks
Setup WNS, func, slow             +1.079 ns               +0.903 ns
Hold WNS, fast                    +0.048 ns               +0.048 ns
Cells (size check)                57,165                  57,176
Cell area                         1,360,300 um2           1,362,300 um2
Die area                          4,651,100 um2           4,651,100 um2
Power, workload, typical          103.97 mW               104.05 mW
Static IR drop, VDD               0.328 %                 0.328 %
Coverage, lines / branches        99.5 % / 99.2 %         99.5 % / 99.0 %
Mutants, all / control            30 of 30 / 16 of 20     30 of 30 / 17 of 20
Cycles per macroblock / latency   1,066.6 / 1,200         1,066.6 / 1,200
DRC time (main rules)             1,653 s                 1,786 s
================================= ======================= =======================

The view check gave the clock-to-output ranges of the r12 record for both
revisions, and the clock table equals r12's.

3. DRC rules left out
=====================

The release bars left out the kit's extra DRC rules, as for r11 (``note: the
kit's extra rules were not run: this is a release of over 10,000 cells``).
The main rules found 0 markers on each GDS. The last whole runs with the
extra rules are r08 and r09, on the same layouts, with 0 markers. Density
was not checked.

4. Stricter antenna deck
========================

``make antenna-strict`` is not part of ``make signoff``. It was run in the
working checkout at commit 156d64f on the r12 layouts, which equal these by
their DEF: 0 markers in 31 rules on both revisions, in about 30 minutes
each beside this run, and ``make antenna-strict-fault`` failed its planted
inverter as it should.

5. Hand-off views
=================

Every view of the integration notes' table was found, not empty, at its path
in the release clone for both revisions, the slow and fast SPEF among them.
They were checked by a listing and by the view check, not read in a
chip-level tool.

6. Unchecked
============

The lock check is not applicable in a clone outside the project's home; the
working checkout passes it. The mutant proofs are not part of the run, as
in r11.
