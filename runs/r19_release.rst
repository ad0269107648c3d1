=======================================================
r19: release 1.3, both revisions signed off in one run
=======================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit a83fc25 beside the project's locked limits, with ``build/`` a link to
an empty folder. The run built both release 1.1 layouts from synthesis, laid
out release 1.2 as an ECO on each and release 1.3 as an ECO on each 1.2
layout, and ran the sign-off command with its release bars and the
project's own checks on the base and then on the edge clamp revision. It
took 78 minutes. Both revisions ended SIGNOFF PASS, with the lock
compared (``lock`` passed), and every own check passed.
``r19_signoff_summary.txt`` holds the excerpt. The landing checks
(``bash .ci/run``) passed at the same commit in another fresh clone with an
empty home folder, in 19 minutes.

The start layouts equal their releases' checksums (``make start-layout``):
``c5b0fd34`` and ``b0e4db7c`` for release 1.1, ``b7a53fcc`` and
``f3b84bcb`` for release 1.2. The release 1.3 DEFs equal those of the
development build r18 (``6043536c`` for the base, ``2100156d`` for the
revision).

2. Results
==========

The following table gives the main figures of the release run, from the
sign-off command's report of each revision.

================================== ======================= =======================
Figure                             Base (vp8_me)           Revision (vp8_me_eco)
================================== ======================= =======================
Checks passed, not applicable      31, 3                   31, 3
Setup slack, func slow             +1.079 ns               +0.903 ns
Hold slack, func fast              +0.048 ns               +0.048 ns
Power, workload                    103.98 mW               104.06 mW
Static IR drop, VDD / VSS          0.328 / 0.155%          0.328 / 0.155%
ECO cells added + moved            6 (6 + 0)               6 (6 + 0)
Cells removed by the ECO           1                       1
Synthesized cells (logic)          56,918                  57,046
Registers                          12,726                  12,737
Coverage, lines / branches         99.8 / 99.5%            99.5 / 99.0%
Mutants, all / control             30 of 30 / 17 of 20     30 of 30 / 16 of 20
DRC markers (main rules)           0                       0
================================== ======================= =======================

The own checks gave: the four start DEFs and the release 1.1 and 1.2 RTL
equal to their checksums, the floorplan check and its planted faults, each
routed netlist equivalent to its RTL, all eight chains of both routed
netlists shifting, the four-state check on RTL and netlist, the clock
report's planted faults, the reset-domain crossing check passing on both
release 1.3 netlists (33 and 34 paths judged, as in release 1.2) and failing
on both release 1.1 netlists (13 and 14 paths), the crossing testbench's six
runs passing on release 1.3 and each failing on release 1.2 with 16 S7 and
8 S8 lines, the pin table and the view check with their planted faults. The
expected failures of ``crossing-sim-fault`` leave make's error lines of the
failing runs in the log.

3. Unchecked
============

As in r17, the release bars ran the kit's main DRC rules only, for a block
of over 10,000 cells; the extra rules were last run to the end on release
1.1 (r08, r09). The control draw's survivors 93, 102 and 106 remain
(testbench notes, section 7). Survivor 94 was proved equivalent by the
command in the base and survived in the revision, as in r17's first
attempt; the control bar passed in both. A ``presetn`` or ``rst_n`` fall inside a flop's setup window is
not simulated, in the engine's bench or in the crossing testbench.
