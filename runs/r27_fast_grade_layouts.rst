=====================================================================
r27: base 3.0 and the metal-only revision 3.0 at the fast grade, dev
=====================================================================

1. Runs
=======

Each attempt built the base through the whole flow at the fast grade's
core period of 6.666 ns (``layout_grade`` fast in ``flow/settings.tcl``),
with release 1.4's outline, pin table, memory places and grid, and then
the edge clamp revision on its spares, in metal and vias only. Attempts 1
and 2 ran with ``THREADS=8`` in the working checkout, attempts 3 to 5 with
``THREADS=4`` in a second build folder, and the final build with
``THREADS=8`` from the committed sources (section 4). Each was judged by
``flow/timing_breakdown.tcl`` (``make timing-breakdown``) at both grades
and both corners on the layout's extracted parasitics; attempt 2 also by a
whole run of the sign-off command with ``vp8_me_150`` and by the project's
own checks. The fixes follow the causes of run r26 (section 5 there).

2. Attempts
===========

Setup slack at the slow corner and the revision's hold at the fast corner
by the layout script; "read row" is the worst clamped path of the revision
into the banks' and the coarse memory's read address (design review R20).

======= ============================================= ========= ========= ========= ======== =======
Attempt Change                                        Base,     Revision, Read row, Base,    Hold,
                                                      6.666 ns  6.666 ns  6.666 ns  7.272 ns fast
======= ============================================= ========= ========= ========= ======== =======
1       Synthesis, placement and repair at 6.666 ns   +0.449    +0.447    +0.447    +1.055   +0.028
        with a transition bound of 15% of the period;
        release 2.0's spare plan
2       Spare plan from the dry run on attempt 1's    +0.465    +0.465    +0.735    +1.071   +0.079
        flow, a third of region a's and half of
        region c's buffers of the larger size
3       Spare flops and synchronizer links kept from  +0.511    +0.505    +0.504    +1.117   +0.085
        repair after the tree; scan enable and
        scan_mode trees repaired with their case
        analysis lifted
4       Region a's buffers 20 small and 50 large; the +0.526    +0.529    +1.749    +1.132   +0.043
        revision moves a long branch on a small
        spare buffer onto a free large one within
        60 um
5       Synchronizer links kept from timing-driven    +0.251    +0.251    +1.824    +0.857   +0.039
        placement on, opened for stitching only;
        the routed repair's last pass takes the test
        trees' slew with their case analysis lifted
6       Constant inputs tied again beside their cells +0.623    +0.623    +1.157    +1.229   +0.038
        after global placement; the revision keeps a
        buffered net within the fanout limit
======= ============================================= ========= ========= ========= ======== =======

Attempt 1 met both grades at once: the transition bound sized or buffered
the split loop's weak drivers (the ``sg13g2_o21ai_1`` that drove 137 fF at
2.04 ns now drives a short net), and the base's worst path moved to the
decision unit's predictor and result format at +0.45 ns, 18 to 29 levels
of logic with no stage over 0.5 ns. The clamped read row kept +0.45 ns, 0.15
ns under the 0.6 ns that design review R20 asks for: its branches to the
east bank stack ran on ``sg13g2_buf_2`` spares driving up to 184 fF.

The dry run on attempt 1's flow without spares (``make spare-dry-run``)
mapped the window part onto 122 gates for speed (floorplan document,
section 6.1), which needs 40 NAND2 and 26 OAI21 in region a at twice the
mapping. Attempt 2 took that plan with more large buffers; its read row
reached +0.74 ns.

The sign-off command's whole run of ``vp8_me_150`` on attempt 2 passed
slack (every mode and corner), clocks, sdc, constrained, exceptions,
corners, equiv, gatesim, bench, coverage, mutants, rtl, lvs, routing,
macros, grid, placement, antenna and crossings, and failed two checks:

* electrical: 39 clock gate test enables (``SCE``) on the ``scan_mode``
  tree at up to 1.545 ns against the new bound of 1.0 ns. The functional
  constraints hold ``scan_mode`` and ``scan_en`` constant, so repair read
  no slew on their nets, while sign-off times it.
* power: the workload ran the bench at 7.272 ns, where the fast grade's
  mode signs off at 6.666 ns; the configuration of each grade now passes
  the bench its period (``power.workload``).

The project's own checks on attempt 2 failed twice as well: the
reset-domain crossing check found an inverter pair between the first and
second stage of two synchronizers (``u_busy_sync``, ``u_ref_dropped_sync``),
and the spare report a spare flop that repair had sized up to
``sg13g2_sdfrbpq_2``. Attempt 3 keeps the spare flops' cells and the
synchronizer links from repair after the clock tree and repairs the two
test trees with their case analysis lifted; the revision's stages lift the
link marks, since its netlist update restitches a chain through a first
stage. Its read row fell to +0.50 ns on a branch that a small spare buffer
drove with 211 fF (0.65 ns), so attempt 4 gave region a more large buffers
and let the revision move such branches onto a free large buffer near the
small one: the read row then kept +1.75 ns into the banks and +3.64 ns
into the coarse memory. Attempt 3's first build had stopped in the
revision's netlist update on a marked link (``ECO-0017``), which the
revision's stages now lift. The inverter pair of attempt 3 had come from
the timing-driven global placement, before any repair, so attempt 5 marks
the links from there on and opens them only while the chains are stitched.
Attempt 5's first build still failed the sign-off command's electrical
check on 30 test enable pins (1.68 ns): the placement-stage pass had seen
those nets short, and the routed repair's pass on constant nets had kept
the library's limit. Its last pass now lifts the case analysis on
``scan_en`` and ``scan_mode`` as well (``tools/hooks/routed_repair.tcl``).

Attempt 5 passed slack at both grades and power by the sign-off command
(``--only electrical,slack,power``: +0.305 ns at 6.666 ns, +0.911 ns at
7.272 ns; 76.4 and 70.1 mW), but electrical failed on 15 reset pins at up
to 1.31 ns: flops without a reset have their reset pin tied high, and
timing-driven placement had buffered such tie nets across the core (359
buffers and inverters on tie nets, 328 in release 2.0, where the limit was
the library's 2.5 ns). The timer reads no slew on a constant net, so no
repair mends them. The revision also failed the fanout limit on one net
whose eight base loads its new buffer joined as a ninth. Attempt 6 ties
each constant input again after global placement, by a tie cell of its
value beside it (11,727 inputs on 2,596 tie cells, 2,287 buffers of the
old tie trees removed), and the revision moves the base loads nearest its
spare loads behind the new buffer where the base's own loads fill the
limit.

Attempt 6 is base 3.0 and revision 3.0. Its worst setup path at the fast
grade runs in the decision unit (section 4 gives the sign-off figures).
Every memory read path keeps +0.8 ns or more, and the clamped read row
+1.16 ns into bank 4 and more into the others and the coarse memory. The full tables are
``runs/r27_base_3.0_fast.txt``, ``runs/r27_base_3.0_standard.txt``,
``runs/r27_revision_3.0_fast.txt`` and
``runs/r27_revision_3.0_standard.txt``, written by
``scripts/timing_breakdown.py``.

3. Costs and spares
===================

Synthesis at 6.666 ns gave 39,048 logic cells and 12,746 flops (release
2.0: 38,853 and 12,746), and 1,881 buffers against 2,089. Utilization
after detailed placement is 53.6% with the 1,212 spares, against 53.2%
on the dry run's base without them.

The revision 3.0 uses 158 spares of region a, 12 of region b and 44 of
region c, and leaves 252, 50 and 696 free (minimums 160, 45 and 680):
131 gates and 11 registers, 22 spread nets buffered and one long branch
moved onto a large buffer; the other long branches found no free large
buffer within 60 um, none of them on a failing path.

4. Sign-off of the final build
==============================

The sign-off command's electrical, slack and power checks
(``--only electrical,slack,power``, each configuration with its own
output folder) passed on both layouts of attempt 6 at both grades:

============================== ========== ========== ========== ==========
Figure                         vp8_me     vp8_me_eco vp8_me_150 vp8_me_150
                                                                _eco
============================== ========== ========== ========== ==========
Period, ns                     7.272      7.272      6.666      6.666
Setup, func, slow corner, ns   +1.212     +1.212     +0.606     +0.606
Hold, worst mode and corner    +0.014     +0.014     +0.014     +0.014
Power on the workload, mW      69.78      69.81      76.07      76.10
============================== ========== ========== ========== ==========

The worst hold item is the shift mode at the fast corner from
``scan_in[3]``; in the functional mode hold keeps +0.054 ns at the fast
corner and +0.173 ns at the slow one, into the above-row memories' data
inputs. The worst setup path runs from the split loop's ``launch_p[0]``
into a clock gate enable of the tracker.

The DEF and GDS checksums of both layouts are in
``eco/release_3.0_layout.md5``; ``make check-layout-sums`` compares a
rebuild with them. The reset-domain crossing check and the spare report
pass on both layouts.

5. Extra DRC rules and CI
=========================

``make drc-extra`` started on both GDS of the final build at 02:57 UTC,
after both had matched ``eco/release_3.0_layout.md5``, with two jobs a
layout (``DRC_EXTRA_JOBS=2``). With two jobs the sign-off command ran the
extra rules as one process beside the main rules, which at the 4.5 hours
of run r25 would not have ended within the session, so both runs were
stopped at 03:24 with no verdict. By then the main rules' wells and front-
end parts had ended with no marker on either layout, and the back-end part
was running. An earlier whole run of ``vp8_me_150`` on attempt 2 with
eight jobs had split the extra rules into six parts, of which five ended
within an hour with no marker; it was stopped with the sixth still
running when attempt 2 was dropped. The revision 2.0 check that the limit
had cut off in run r25 was started again at 00:05 and stopped at 02:58 in
its extra rules, with no verdict, to free its core.

A first ``bash .ci/run`` at 988a357 failed after 17 s in its flow step:
under the lanes' ``-j 2`` the floorplan check started before the stitched
placement existed; 94d933b runs each step's make with ``-j 1``. ``bash
.ci/run`` in a fresh clone of 94d933b with an empty home then passed in
843 s, beside the release run r28, against 1,883 s at e96ec2d. The steps
(``build/ci/steps.txt``): the sign-off command's function checks 693 s in
one lane; cases 9 s, flow 91 s, equivalence 132 s, early sign-off 97 s,
simulations 80 s, crossings 20 s and the output trace 406 s in the other.
At 4204b3b, with no other run on the machine, it passed in 759 s (function
checks 660 s; cases 5, flow 63, equivalence 117, early sign-off 98,
simulations 69, crossings 19 and trace 382 s).

6. Sign-off record
==================

``runs/signoff.csv`` was renewed with ``--record`` on the final build for
all four configurations, with the checks design, size, bench, placement,
slack, power, routing, sdc, exceptions, constrained, frozen and goals
(``--only``). The base's frozen check could not run there (the dev build
held no release 1.4 DEF) and gives no figure; the revision's passed. The
release run r28 of 988a357, which started before this record, failed the
record check on the old rows of release 2.0 (setup slack and wire length
out of their 2%), and has no rows for the fast grade.

