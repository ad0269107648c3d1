==================================================================
r29: release run of release 3.0, and the extra DRC rules on 3.0
==================================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit b25f5d4 beside the locked limits, with an empty build folder, from
13:22:59 to 14:55:57 UTC (1 h 33 min), beside the extra DRC runs of
section 4 for its first minute and the CI run of section 5. It built base
3.0 and revision 3.0 from the sources, release 1.4's base layout from its
commit (the base's frozen start), and ran the sign-off command's whole run
of ``vp8_me``, ``vp8_me_eco``, ``vp8_me_150`` and ``vp8_me_150_eco`` with
the release bars, each with the project's own checks, then the power check
and the layout checksums. The make command ended with exit 0.
``runs/r29_signoff_summary.txt`` is an excerpt of its log.

A first start of the same command, from a fresh clone of commit 1b1291e at
12:22, was stopped at 13:22, in its second configuration, after the lock
check of both ``vp8_me`` and ``vp8_me_eco`` had failed: that commit changed
a comment in the testbench, which is one of the specification's locked
files (``1 of 72 locked files are missing or changed``). Its log was
overwritten by this run's, so no other figure of it is kept. Commit
b25f5d4 restores the comment, and ``signoff lock`` passed in the new clone
before the run.

2. Verdicts
===========

SIGNOFF PASS in all four configurations with the release bars: 31 checks
passed in each, the record among them (17 items for the base grades'
runs, 18 for the revisions'); rebuilt, levels and faults were not
applicable. No pending row exists.

Every own check of ``make signoff`` passed: equivalence of both routed
netlists with the RTL (EQUIVALENT), the shift test of all eight chains of
both, the four-state checks, the reset-domain crossing check (no path on
either revision; both release 1.1 netlists fail as they must), the
crossing testbench and its fault runs, the bench fault, the spare report
(passes on both, fails on a copy without region b's spares), the output
trace check against release 2.0 (27 of 27 runs equal at every clk and pclk
edge; the planted fault fails all 12 base runs at ``scan_out``), the pin and
view checks and their faults, the clock report's faults, the power check
and its fault, and the layout checksums: all four files equal
``eco/release_3.0_layout.md5``, and a copy with one changed byte fails.

3. Figures
==========

All figures equal run r28's, whose layouts were the same files.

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

The counted power estimate (``make power-check``) is 78.46 and 78.50 mW,
70.7% of release 1.4's 111.0 and 111.1 mW (bound 90%). The clock report
gives a clk register skew of 0.425 ns at the slow corner (arrivals 1.527
to 1.952 ns) and 0.169 ns at the fast one. The worst setup path runs from
the split loop's ``launch_p[0]`` into the tracker; the worst hold path in
the shift mode runs from the port ``scan_in[3]`` into its chain's first
flop, and in the functional mode into the above-row memories' data
inputs. The drc check with the release bars ran the kit's main rules (590
rules) with no marker on all four runs.

4. Extra DRC rules
==================

``make drc-extra DRC_EXTRA_JOBS=4 THREADS=8`` on the dev build, rebuilt on
this machine from the checkout at b640546 (the layout's sources are the
same at b25f5d4). Both layouts' DEF and GDS first equalled
``eco/release_3.0_layout.md5``; both drc runs then started at 12:25:04 UTC,
side by side, four jobs each. With four jobs the sign-off command split
the extra rules into six parts, run beside the main rules' front-end,
back-end and wells parts. Both passed: ``drc`` 3 of 3 items, 862 rules,
no marker in any of the nine parts, in 3,535 s (base 3.0) and 3,529 s
(revision 3.0); the last part ended at 13:23:55 and 13:23:50.
``runs/r29_drc_extra.txt`` holds the checksum lines, each run's log and the
markers of each part. Density rules were not run (the sign-off
configuration does not ask for them).

Release 2.0's revision has still no verdict on the extra rules (its check
was cut off by its limit in run r25, and the restarts were stopped); it is
not run again, since release 3.0 replaces release 2.0's layouts.

5. CI
=====

``bash .ci/run`` in a fresh clone of commit 3acfdec with an empty home
passed in 477 s, beside this release run. The steps
(``build/ci/steps.txt``): the sign-off command's function checks 468 s
in one lane; cases 3 s, flow 46 s, equivalence 81 s, early sign-off 62 s,
simulations 46 s, crossings 13 s and the output trace 221 s in the other.
Commit 3acfdec differs from b25f5d4 only in the testbench notes.
