======================================================================
r28: first release run of release 3.0, failed on the sign-off record
======================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 988a357 beside the locked limits, with an empty build folder, from
02:26 to 04:46 UTC (2 h 20 min), beside the CI run of run r27 for its first
quarter of an hour. It built base 3.0 and revision 3.0 from the sources,
release 1.4's base layout from its commit (the base's frozen start), and
ran the sign-off command's whole run of ``vp8_me``, ``vp8_me_eco``,
``vp8_me_150`` and ``vp8_me_150_eco`` with the release bars, each with the
project's own checks, then the power check and the layout checksums.
``runs/r28_signoff_summary.txt`` is an excerpt of its log.

2. Verdicts
===========

Each configuration passed 30 checks and failed one, ``record``: the
committed ``runs/signoff.csv`` still held release 2.0's rows, against
which base 3.0's setup slack (+1.212 ns, recorded +0.239) and wire length
(4.41 m, recorded 4.56 m) lie outside 2%, and it held no rows for the fast
grade's configurations. rebuilt, levels and faults were not applicable.
The record was renewed from the dev build of run r27, whose DEF and GDS
equal this run's, in commit 54360cd; the release run is to be made again
from a commit that holds it. No other check failed.

Every own check of ``make signoff`` passed: equivalence of both routed
netlists (EQUIVALENT), the shift test of all eight chains of both,
four-state checks, the reset-domain crossing check (no path on either
revision; both release 1.1 netlists fail as they must), the crossing
testbench and its fault runs, the bench fault, the spare report (passes on
both, fails on a copy without region b's spares), the output trace check
against release 2.0 (27 of 27 runs equal at every clk and pclk edge; the
planted fault fails all 12 base runs at ``scan_out``), the pin and view
checks and their faults, the clock report's fault, the power check and its
fault, and the layout checksums: all four files equal
``eco/release_3.0_layout.md5``, and a copy with one changed byte fails.

3. Figures
==========

================================= ============ ============ ============ ============
Figure                            vp8_me       vp8_me_eco   vp8_me_150   vp8_me_150
                                                                         _eco
================================= ============ ============ ============ ============
Period, ns                        7.272        7.272        6.666        6.666
Setup, func, slow corner, ns      +1.212       +1.212       +0.606       +0.606
Hold, func, slow corner, ns       +0.173       +0.173       +0.173       +0.173
Hold, func, fast corner, ns       +0.054       +0.054       +0.054       +0.054
Hold, shift, fast corner, ns      +0.014       +0.014       +0.014       +0.014
Power on the workload, mW         69.78        69.81        76.07        76.10
Static IR drop, %                 0.32         0.32         0.35         0.35
Cell area, um2                    1,344,655    1,344,655    1,344,655    1,344,655
Wire length, m                    4.41         4.44         4.41         4.44
Cells changed (revision goal)                  0                         0
================================= ============ ============ ============ ============

Against release 2.0 (run r25): setup at 7.272 ns +1.212 ns for +0.239
(base) and +0.175 (revision); at 6.666 ns +0.606 ns for -0.367 and -0.431
(run r26); power 69.8 mW for 70.9 and 71.0 at 137.5 MHz, 76.1 mW at 150
MHz (bound 80.0; release 2.0's 70.9 mW scaled to 150 MHz is 77.4 mW). The
counted estimate (``make power-check``) is 78.46 and 78.50 mW, 70.7% of
release 1.4's 111.0 and 111.1 mW (bound 90%). Hold is positive in every
mode at every corner at both grades; the shift mode's +0.014 ns at the
fast corner is the path from the port ``scan_in[3]`` into its chain's
first flop. The clock report (``make clock-report``) gives a clk register
skew of 0.43 ns at the slow corner (arrivals 1.527 to 1.952 ns) and 0.17
ns at the fast one; the sign-off command's clocks check, which passed,
gives 0.44 ns as its skew figure.

4. Not run
==========

The kit's extra DRC rules did not run in this session on the 3.0 GDS to a
verdict (run r27, section 5). The drc check with the release bars (the
kit's main rules) passed on all four runs.
