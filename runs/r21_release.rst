=======================================================
r21: release 1.4, both revisions signed off in one run
=======================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 81737dc beside the project's locked limits, with ``build/`` a link
to an empty folder. The run built the release 1.1 layouts from synthesis,
laid out releases 1.2 and 1.3 as ECOs on them, added the planned spares to
the release 1.3 base (base 1.4), built the edge clamp revision 1.4 on base
1.4 in metal only, and ran the sign-off command with its release bars and
the project's own checks on the base and then on the revision. It took 81
minutes. Both revisions ended SIGNOFF PASS, with the lock compared
(``lock`` passed), and every own check passed. ``r21_signoff_summary.txt``
holds the excerpt. The landing checks (``bash .ci/run``) passed at the same
commit in another fresh clone with an empty home folder, in 23 minutes.

The start layouts equal their releases' checksums (``make start-layout``):
``c5b0fd34`` and ``b0e4db7c`` for release 1.1, ``b7a53fcc`` and
``f3b84bcb`` for release 1.2, ``6043536c`` and ``2100156d`` for release
1.3. The release 1.4 DEFs equal those of the development run r20
(``6e40a4f0`` for base 1.4, ``d06761f4`` for the revision).

2. Results
==========

The following table gives the main figures of the release run, from the
sign-off command's report of each revision.

=============================== ======================= =======================
Figure                          Base 1.4                Revision 1.4
=============================== ======================= =======================
Verdict                         SIGNOFF PASS (31)       SIGNOFF PASS (31)
Setup, slow corner with OCV     +1.078 ns               +0.657 ns
Hold, fast corner               +0.049 ns               +0.049 ns
Power, workload, typical corner 104.38 mW               104.43 mW
IR drop, VDD and VSS            0.328% and 0.155%       0.328% and 0.155%
Frozen against                  release 1.3 base,       base 1.4, 9 of 9 items
                                9 of 9 items (spare     with base layers, 0
                                cells excepted)         changes
Goal                            base_cells_changed = 0  eco_cells_changed = 0
Mutants, all and control        30 of 30, 17 of 20      30 of 30, 16 of 20
Equivalence checker             EQUIVALENT, 65 s        EQUIVALENT, 83 s
=============================== ======================= =======================

The goal of the revision sums cells added, removed, moved and resized. Its
frozen check held the cells of base 1.4, fill included, and their places,
its clock tree, pins, pin order and outline, and the TopMetal1 and TopVia1
layers: the two revisions share every base layer. The control mutant
survivors are those of r19 (93, 102 and 106 in both; 94 proved equivalent
in the base, surviving in the revision).

The following lines give the spares of each layout by region, from
``make spare-report``.

.. code-block:: text

   base 1.4
     region  planned  placed  used  free  freed base  total free  minimum  result
     a           316     316     0   316           0         316      316  ok
     b            62      62     0    62           0          62       62  ok
     c           720     720     0   720           0         720      720  ok
   revision 1.4
     region  planned  placed  used  free  freed base  total free  minimum  result
     a           316     316   130   186           0         186      160  ok
     b            62      62    13    49           0          49       45  ok
     c           720     720    20   700           0         700      680  ok

The copy of base 1.4 without region b's spares failed the report with
``region b is below its minimum: 0 free, minimum 62``.

3. The revision's changed logic
===============================

The following table gives the worst setup paths of the revision at the
slow corner that run through its new logic (sign-off's timing report).

==================================== =================================== ========
Start                                End                                 Slack
==================================== =================================== ========
``u_sequencer.u_receiver.height_mb`` ``u_window.coarse_edges[2]`` (spare +0.657
``[1]``                              flop ``spare_a_300``)
``u_window.u_reader.read_row[2]``    ``u_window.u_bank_4.u_macro``       +0.708
                                     row address
``u_window.u_reader.read_row[2]``    ``u_window.u_bank_5.u_macro``       +0.709
                                     row address
``u_window.u_reader.read_row[4]``    ``u_window.u_bank_1.u_macro``       +1.088
                                     row address
==================================== =================================== ========

The first path passes a release 1.3 buffer whose net now also reaches the
edge logic's spares (1.08 ns of slew), then ten spare gates and two spare
buffers. The row address paths pass the clamp gates and a kept buffer tree
of release 1.3.

The revision changed 343 nets, 60.1 mm of wire with the tie nets that the
used spares left (``scripts/net_lengths.py`` on the r20 build, whose DEFs
equal these). Its longest are the roots of the row address trees.

.. code-block:: text

   net                                               pins  length um  layers (um)
   eco_net17297_root                                    3     1646.1  Metal2 1, Metal3 9, Metal4 220, Metal5 1417
   eco_net17295_root                                    3     1620.9  Metal3 11, Metal4 424, Metal5 1186
   eco_net17295_root_1                                  3     1534.6  Metal2 1, Metal3 67, Metal4 202, Metal5 1264
   eco_net17299_root                                    3     1520.6  Metal2 3, Metal3 126, Metal4 130, Metal5 1261

At global route the stage found 6 nets over the antenna rules and the
router mended each with a layer jumper (``GRT-0302: Inserted 6 jumpers for
6 nets``), so no diode was needed. The sign-off command's antenna check
passed on both layouts, and the stricter copy of the kit's antenna deck
found 0 markers in either GDS (``make antenna-strict`` on the r20 build).

4. Not run
==========

The release bars leave the kit's extra DRC rules out on a block of over
10,000 cells. A sign-off run of the drc check alone with the extra rules,
started on the r20 build of both layouts, had not ended after two hours,
and its outcome is not recorded. The function group ran on release 1.3 RTL, which release 1.4 does
not change.
