=====================================================================
r16: release 1.2 layout ECO on both revisions, checks run in groups
=====================================================================

1. Run
======

The release 1.2 RTL (reset crossing fix, design review S4, S5 and S6) was
laid out as a functional ECO on each revision's routed release 1.1 layout,
in the working checkout at commits ed78523 to aa05708. The base's ECO ran
with ``make build/v1.2/final/vp8_me.odb THREADS=8``, then ``make fix-layout
THREADS=4``; the revision's with ``make eco-layout THREADS=4``. The sign-off
command ran in groups with ``--only`` on this build, each in its own output
folder. No whole sign-off run was made on this build.

The release 1.1 start was checked first. Synthesis of ``rtl/`` with the fix
taken out gave a netlist byte-equal to the one of the r12 build, and the
revision's release 1.1 ECO, run again with the changed ECO stage, gave the
DEF of r11 to r13 (MD5 ``b0e4db7c``). The base's release 1.1 DEF is that of
r12 (MD5 ``c5b0fd34``).

2. ECO stage
============

The first runs of the stage stopped three times, each on a case that the
release 1.1 ECO had not met:

- The five flops whose reset was removed get another cell type suffix from
  synthesis (``$_DFF_P_`` for ``$_DFF_PP0_``), so the netlist script saw
  them as new and their base twins as lost. It now gives them their base
  names.
- ``config_edge_clamp`` is unread in the base once the registers are no
  longer compared with the held copy, and synthesis removes it. Its chain
  successor now takes its predecessor's scan data, and the chain listing
  leaves it out.
- The new reset of the held copy has ten loads and no buffer tree, and the
  stage refused a new register's reset pin on it. Such a pin now stays for
  fanout repair. A new gate also took the name of a removed one
  (``u_sequencer._1695_``), was locked as a base cell off its site, and
  failed the placement check; only base cells that keep their master and
  place are locked now.

The following table gives the stage's figures (``changes.rpt``,
``new_registers.rpt`` and the stage log).

=================================== ======================= =======================
Figure                              Base                    Edge clamp revision
=================================== ======================= =======================
Cells added                         21                      20
Cells moved or resized              1                       1
Cells removed                       19                      13
New registers, all on pclk leaves   4 (chain 7)             4 (chain 7)
Chain 7 length                      139 flops               140 flops
Setup / hold after the stage        +1.202 / +0.068 ns      +1.147 / +0.068 ns
=================================== ======================= =======================

3. Checks
=========

The following table gives the groups of the sign-off command that were run
on this build and their outcome. A group marked error reported only the
bench figures that a run without the bench does not measure.

=============================== ============================== ==============================
Group                           Base (vp8_me)                  Revision (vp8_me_eco)
=============================== ============================== ==============================
frozen (against release 1.1)    pass, 9 of 9                   pass, 9 of 9
goals                           eco_cells_changed 22 pass;     eco_cells_changed 21 pass;
                                bench figures not measured     bench figures not measured
                                (error)                        (error)
crossings, structure, equiv     pass                           pass
slack, electrical, constrained  pass (setup +1.079, hold       pass (setup +0.903, hold
                                +0.048 ns)                     +0.048 ns)
routing, placement, antenna     pass                           pass
rtl, clocks                     pass                           not run
design, bench, coverage         pass (bench 16 of 16 items,    not run
                                279 s)
size, gatesim                   pass (gatesim 24 of 24)        not run
mutants                         pass (29 of 30 and 16 of 20)   not run
=============================== ============================== ==============================

The mutant draw changed with the RTL. Of the "all" draw, one mutant was
proved equivalent and one survived: number 29, the core reset
synchronizer's scan bypass stuck high (``reset_sync.v`` line 22), so that
the core ignores ``rst_n`` in scan mode. The control draw left the four
survivors of release 1.1 (93, 94, 102 and 106). Survivor 29 is answered by
a check of the resets run's scan mode step after this run (testbench notes,
section 4.1).

The project's own checks on this build gave:

- ``make rdc-check``: no path breaks the rule in either revision (12,876
  and 12,887 registers, 33 and 34 crossing paths judged).
- ``make rdc-check-fault``: both release 1.1 netlists fail, with 13 and 14
  paths. They are the APB reset clearing both flops of the core's flag
  (S4), the core reset clearing the pclk flag's three flops (S6), and the
  eight bits of the held lambda, which the APB reset clears, into the core's
  lambda (S4). The revision adds ``config_edge_clamp``.
- ``make fix-equiv``: the base's routed netlist is equivalent to ``rtl/``
  (123 s).
- ``make check-pins check-views``: both abstracts match the pin table, and
  the 436 delay tables of each revision's views are ordered fast, typical,
  slow.

The clock report of the base gives the ``clk`` figures of release 1.1
(1.519 to 1.809 ns at the slow corner) and 139 ``pclk`` registers at 0.500
to 0.546 ns.

4. Unchecked
============

DRC, LVS, power, IR drop, corners, parasitics, SDC and exceptions were not
run on this build, nor the revision's function checks. The release run r17
runs every group on both revisions.

5. Checks after the run
=======================

Two more checks ran on this build after the groups above:

- The mutants group at commit d6fd93e, after the scan mode step of the
  resets run was extended for survivor 29: 30 of 30 caught in the "all"
  draw (one more proved equivalent) and 16 of 20 in the control draw, the
  survivors being 93, 94, 102 and 106 as in release 1.1.
- ``make antenna-strict`` on both release 1.2 GDS files: 0 markers in 31
  rules on each, in 46 minutes for the two on one core each.
