======================================================================
r18: release 1.3 layout ECO on both revisions, checks on the dev build
======================================================================

1. Run
======

The release 1.3 RTL (design review S7 and S8, ``eco/crossing_fix.patch``)
was laid out as a functional ECO on each revision's routed release 1.2
layout, in the working checkout at commits 85ddbaa to 1895050, with
``make fix-layout THREADS=4`` and ``make eco-layout THREADS=4`` side by
side. The release 1.2 layouts were those of the r16 build, whose DEFs equal
the release checksums (``make start-layout``: ``b7a53fcc`` and
``f3b84bcb``, and ``c5b0fd34`` and ``b0e4db7c`` for release 1.1). Synthesis
of the release 1.1 sources from the new chain of patched copies gave a
netlist byte-equal to that of the r17 landing checks.

2. ECO stage
============

The stage ran without a stop on both revisions, in under a minute each. The
following table gives its figures (``changes.rpt`` and the stage log).

=================================== ======================= =======================
Figure                              Base                    Edge clamp revision
=================================== ======================= =======================
Cells added                         6                       6
Cells moved or resized              0                       0
Cells removed                       1                       1
New registers                       0                       0
Setup / hold after the stage        +1.204 / +0.068 ns      +1.148 / +0.068 ns
DEF MD5                             ``6043536c``            ``2100156d``
=================================== ======================= =======================

The added cells are the four-input gate of the new transfer condition with
its inverter, the AND and OR of the PSLVERR term, a NOR gate and one
repair buffer. The removed cell is the three-input gate of the old transfer
condition. ``config_pending`` keeps its place and its chain position (chain
7, position 89), with its reset pin on the APB reset net. The chain listing
equals release 1.2's.

3. Checks
=========

The following table gives what was run on this build and its outcome.

=============================== ============================== ==============================
Check                           Base (vp8_me)                  Revision (vp8_me_eco)
=============================== ============================== ==============================
Sign-off command, layout groups pass, frozen 9 of 9 against    pass, frozen 9 of 9 against
(frozen, crossings, structure,  release 1.2; goals error only  release 1.2; goals error only
equiv, slack, electrical, ...)  for the bench figures that     for the bench figures
                                the run did not measure
Sign-off command, whole run     every group passed up to lvs;  not run
without ``--release``           stopped in the extra DRC rules
                                after 45 minutes (see below)
Mutants (in the whole run)      30 of 30 (1 equivalent), 17    not run
                                of 20 control (94 equivalent;
                                93, 102, 106 survive)
``make rdc-check``              pass, 12,876 registers, 33     pass, 12,887 registers, 34
                                paths (as release 1.2)         paths (as release 1.2)
``fix-equiv``, ``eco-equiv``    equivalent (90 s)              equivalent (109 s)
Scan shift, all eight chains    pass                           pass
``make crossing-sim``           6 of 6 pass                    (RTL only)
``make crossing-sim-fault``     6 of 6 fail on release 1.2,    -
                                16 S7 and 8 S8 lines each
``make sim``                    12 of 12 BENCH PASS            -
``make antenna-strict``         0 markers in 31 rules          0 markers in 31 rules
=============================== ============================== ==============================

4. Unchecked
============

The whole run without the release bars also runs the kit's extra DRC rules,
which took 96 minutes in r08. It was stopped in them, so this build has no
DRC result and no record from that run. The record (``runs/signoff.csv``)
was then renewed with ``--record`` from the figure groups only (design,
size, bench, placement, routing, power, slack, exceptions, frozen, goals)
on this build, since the release run refuses ``--record``. The release run
r19 runs every group of both revisions with the main DRC rules.
