=======================================================
r17: release 1.2, both revisions signed off in one run
=======================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 854ff59 beside the project's locked limits, with ``build/`` a link to
an empty folder. The run built both release 1.1 layouts from synthesis,
laid out release 1.2 as an ECO on each, and ran the sign-off command with
its release bars and the project's own checks on the base and then on the
edge clamp revision. It took 83 minutes. Both revisions ended
SIGNOFF PASS, with the lock compared (``lock`` passed), and every own check
passed. ``r17_signoff_summary.txt`` holds the excerpt. The landing checks
(``bash .ci/run``) passed at the same commit in another fresh clone with an
empty home folder, in 21 minutes.

The release 1.1 DEFs that the ECO started from equal those of r11 to r13
(``make start-layout``: MD5 ``c5b0fd34`` and ``b0e4db7c``), and the release
1.2 DEFs equal those of r16 and of the first attempt (MD5 ``b7a53fcc`` for
the base, ``f3b84bcb`` for the revision).

2. First attempt
================

The same command at commit d6fd93e (82 minutes) passed every check of both
revisions but ``record``: the recorded figures were release 1.1's, which
had no ECO cell figure for the base and 180 for the revision, and the
excepted endpoints had moved from 2,280 to 2,272 (base) and from 2,288 to
2,282 (revision). The command refuses ``--record`` together with
``--release``, so the figure groups were run again with ``--record`` on the
r16 build (commit 854ff59, ``runs/signoff.csv``), and the release run was
repeated at that commit. Nothing else changed between the two attempts.

3. Results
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
ECO cells added + moved            22 (21 + 1)             21 (20 + 1)
Cells removed by the ECO           19                      13
Synthesized cells (logic)          57,023                  57,354
Registers                          12,726                  12,737
Coverage, lines / branches         99.8 / 99.5%            99.5 / 99.0%
Mutants, all / control             30 of 30 / 16 of 20     30 of 30 / 17 of 20
DRC markers (main rules)           0                       0
================================== ======================= =======================

The own checks gave: both release 1.1 DEFs and the release 1.1 RTL equal to
their checksums, the floorplan check and its planted faults, the base's
routed netlist equivalent to ``rtl/`` and the revision's to its patched RTL,
all eight chains of both routed netlists shifting, the four-state check on
RTL and netlist, the clock report's planted faults, the reset-domain
crossing check passing on both release 1.2 netlists and failing on both
release 1.1 netlists at the S4 and S6 paths (13 and 14 paths), the pin table
and the view check with their planted faults.

4. Unchecked
============

As in r13, the release bars ran the kit's main DRC rules only, for a block
of over 10,000 cells; the extra rules were last run on release 1.1 (r08,
r09). The control draw's survivors 93, 94, 102 and 106 remain in the base
(testbench notes, section 7). In the revision the command proved survivor
94 equivalent in this run and counted it so, which the first attempt had
not done; 93, 102 and 106 survived there. A ``presetn`` or ``rst_n`` fall inside a flop's setup
window is not simulated.
