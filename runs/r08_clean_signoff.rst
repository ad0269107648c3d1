===================================================
r08: SIGNOFF PASS of the base from a clean checkout
===================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
15da9a2, with an empty build folder, as in r07. At that commit ``make
signoff`` covered the base revision only; the edge clamp revision's whole
run is r09. The run took 103 minutes, of which the DRC check ran for
5,760 s. The short excerpt is ``r08_signoff_summary.txt``.

The changes since r07 were the slew pass on constant nets after the routed
repair (commit 0818164, the electrical miss of r07), the per-memory hold
report, the hand-off views, and the pending row of the record, which was
removed. The RTL is unchanged.

2. Result
=========

The verdict was SIGNOFF PASS with 29 checks passing, and the project's own
checks passed: the floorplan check (starting utilization 51.9%, aspect 1.60,
and its four planted faults caught), the scan shift through all eight
chains, and the four-state checks of the RTL and the netlist. The following
table compares the two runs.

================================= ======================= =======================
Figure                            r07                     r08
================================= ======================= =======================
Verdict                           FAIL (electrical,       PASS
                                  record)
Setup WNS, func, slow             +1.080 ns               +1.079 ns
Hold WNS, fast                    +0.048 ns               +0.048 ns
Slew, worst pin, slow             2.537 ns (limit 2.507)  within every limit
TNS / overflow / DRC markers      0 / 0 / 0               0 / 0 / 0
Cell area                         1,360,200 um2           1,360,300 um2
Wire length                       4,563,600 um            4,563,700 um
Power, workload, typical          104 mW                  104 mW
Static IR drop, VDD / VSS         0.33 % / 0.16 %         0.33 % / 0.16 %
================================= ======================= =======================

The routed repair's slew pass resized 15 cells and added 3 buffers, and
moved setup and hold by less than 1 ps.

Clock arrival at the memories and hold into them, from the flow's
``memory_clocks.rpt`` of this layout (R8), are given below in ns. The lead
is the mean clk arrival at the registers that drive a memory's inputs less
the arrival at its clock pin.

============================ ======= ====== ====== ======= ====== ======
Memory                       Slow    Lead   Hold   Fast    Lead   Hold
============================ ======= ====== ====== ======= ====== ======
u_decision.u_above_0         1.160   0.514  0.194  0.530   0.233  0.088
u_decision.u_above_1         1.162   0.513  0.131  0.536   0.227  0.068
u_window.u_bank_0            1.033   0.572  0.425  0.501   0.249  0.185
u_window.u_bank_1            1.033   0.580  0.303  0.501   0.248  0.144
u_window.u_bank_2            1.010   0.594  0.135  0.493   0.257  0.076
u_window.u_bank_3            1.011   0.602  0.126  0.493   0.256  0.072
u_window.u_bank_4            1.261   0.346  0.428  0.586   0.163  0.129
u_window.u_bank_5            1.262   0.353  0.391  0.587   0.162  0.116
u_window.u_bank_6            1.423   0.182  0.840  0.681   0.068  0.275
u_window.u_bank_7            1.171   0.442  0.776  0.546   0.202  0.296
u_window.u_coarse            1.204   0.431  0.251  0.589   0.181  0.094
u_window.u_current_0         1.211   0.454  0.178  0.559   0.204  0.070
u_window.u_current_1         1.229   0.435  0.400  0.554   0.208  0.141
============================ ======= ====== ====== ======= ====== ======

The registers of clk have a mean arrival of 1.603 ns (slow) and 0.724 ns
(fast). Sign-off's worst hold, +0.048 ns at the fast corner, is into the
data input of ``u_window.u_current_0``.

3. Unchecked
============

The sign-off command reports frozen, rebuilt, levels and faults as not
applicable to this configuration, and record as not compared in a run that
writes it. Memory models are the kit's, with their slow, typical and fast
views. The design is flat, so flat timing across a hierarchy does not apply.
