=================================================
r22: power breakdown of release 1.4, before 2.0
=================================================

1. Run
======

``scripts/power_breakdown.py`` read the sign-off command's power output of
both revisions from the release run r21 (commit 81737dc): the per-instance
table at the typical corner on the workload run, the figure and its parts
from the report, the gate-level activity of the workload, and the memories'
typical Liberty. No RTL had been changed. The workload runs 660,047.5 ns,
which is 90,766 cycles of the 7.272 ns clock.

The following table gives the command's figure and its parts for the base
(the revision differs by under 0.05 mW in every row).

=================== ========
Part                mW
=================== ========
power               104.382
internal            83.191
switching           21.172
leakage             0.019
clock               19.346
sequential          52.990
combinational       10.533
macro               21.513
=================== ========

2. By kind and unit
===================

Flops are counted as gated when their clock pin toggles slower than their
clock port. The following table gives the base by kind of cell.

================================ ====== ========
Kind                             Cells  mW
================================ ====== ========
clock tree buffers and inverters 2,168  19.070
clock gates                      128    0.275
flops behind a clock gate        4,332  1.757
ungated flops                    8,450  51.233
logic                            56,715 10.533
memory macros                    13     21.513
================================ ====== ========

Ungated flops take half the power. Their clock pins toggle every cycle
whether or not they load, at about 6 uW a flop. By unit, after the clock
tree (18.9 mW), the largest are the SAD array (9.7 mW), the interpolator
(9.0 mW), the decision lane (6.3 mW), the coarse search (5.6 mW), the rest
of the window unit (4.8 mW) and the alignment shifter (3.4 mW).

The following table gives the register groups with the most power. Each is
clocked every cycle, while its load duty (the share of cycles in which it
takes a new value, from the RTL's enables and the valid flags' duty in the
activity) is far lower.

=================================== ===== ======== ========= ==============================
Registers                           Flops mW       Load duty Loaded when
=================================== ===== ======== ========= ==============================
``u_window.u_coarse_search.line``   768   3.946    0.16      coarse search or line fill
``u_interp.line``                   640   4.163    0.39      a half row is filtered
``u_interp.g_*[*].u_tap`` (16)      608   4.339    0.39      every cycle, used when valid
``u_interp`` row pipeline           256   1.689    0.39      every cycle, used when valid
``u_sad.diff_q``, ``quad_q``        504   4.064    0.39      every cycle, used when valid
``u_sad.acc_a``, ``acc_b``,         432   2.284    0.05      band sums of a group
``ps_sad``
``u_window.u_align.samples``        144   1.229    0.77      a window read returns
``u_window.u_bank_*.capture``       256   2.106    0.77      every cycle; the macro output
                                                             changes only after a read
``u_window.cur_coarse``             128   0.575    0.004     a decimated current row
=================================== ===== ======== ========= ==============================

3. Memories, reported and counted
=================================

The power analysis weights a memory's access energy by the product of its
enable pins' duties, as if they were independent. Each port here drives MEN
and REN (or MEN and WEN) from one net, so a port with access duty d shows d
squared of its access power. Each port's accesses were counted as its MEN
duty times the run's cycles, and the estimate replaces each memory's
reported access lines by its counted accesses times the access energy from
the Liberty. It is an estimate, and it is marked as one wherever it is
quoted.

=========================== ====== ======== ========= =========== ==========
Port                        Duty   Accesses Energy pJ Reported mW Counted mW
=========================== ====== ======== ========= =========== ==========
Each window bank, read (B)  0.774  70,224   26.006    2.141       2.767
Each window bank, write (A) 0.034  3,072    33.450    0.005       0.156
Coarse memory, read (B)     0.155  14,112   14.192    0.047       0.303
Each current memory, read   0.355  30,912   39.051    1.852       1.829
=========================== ====== ======== ========= =========== ==========

The eight bank reads show 17.1 mW where counting gives 22.1 mW. With the
writes and the other memories, the counted estimate of release 1.4 is
111.0 mW for the base and 111.1 mW for the revision, against the command's
104.4 mW. These estimates are recorded in ``signoff/power_reference.txt``,
which ``make power-check`` compares release 2.0 with.

4. Candidate fixes
==================

The following table gives each candidate with its expected saving by the
command's figure and by the counted estimate, and its cost. Savings of
clock gates are the group's flop power times one less its load duty. Every
candidate keeps every output the same in every cycle.

===================================== =========== =========== ===================================
Candidate                             Reported mW Counted mW  Cost
===================================== =========== =========== ===================================
(a) Per-bank read enables: full-      11.4        9.3         about 30 gates and 8 flops in the
sample reads take 5 or 6 of 8 banks,                          read sequencer, none on the macro
sub-sample half rows 4                                        pin paths
(a) Memory capture registers          1.5         1.5         13 clock gates and 13 flops
clocked only after a read
(b) Coarse search line and current    3.8         3.8         5 clock gates; 896 hold muxes go
block clocked by their enables
(b) Interpolator stages clocked by    6.4         6.4         4 clock gates, 16 six-tap units
the valid flags                                               take two clocks
(c) SAD array stages clocked by the   4.6         4.6         9 clock gates
valid flags and enables
(c) Window input holds, address and   2.4         2.4         9 clock gates
write registers, shifter outputs
(c) Decision unit's held registers    2.7         2.7         not taken, see below
(d) Clock tree                        2 to 4      2 to 4      follows from the gates above
(e) Cells sized beyond the slack      unknown     unknown     dropped
Input port registers                  1.5         1.5         dropped
Current memory reads                  up to 3.5   up to 3.5   dropped
===================================== =========== =========== ===================================

Taken together, (a) to (c) without the decision unit are expected near
30 mW off both figures, which meets the bound of 94.0 mW and 10% with
margin. The decision unit's registers are left for a later release. Cell
sizing was dropped because leakage is 0.02 mW and the repair steps size
for slack, so a down-sizing pass would spend the setup margin that the
revision's metal-only change needs. The input port registers were dropped
because gating them puts an input port on a clock gate's enable and the
port registers behind a gate, against the port budgets and skew. The
current memories are read once per word and group, and fewer reads need a
row buffer, which is not a power-only change.
