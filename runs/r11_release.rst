===========================================================
r11: release 1.0, SIGNOFF PASS of both revisions in one run
===========================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit b156853 with an empty build folder. This is the first run of the
combined target: the base from synthesis to GDS and views, the sign-off
command on ``signoff/vp8_me.toml`` and the base's own checks, then the edge
clamp revision's synthesis, layout ECO and views, the command on
``signoff/vp8_me_eco.toml`` and the revision's own checks. The run took
68 minutes. The short excerpt is ``r11_signoff_summary.txt``.

A first start with ``--release --record`` ended at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``. The command does not write the record in a release
run, so the run was started again from an empty build folder with
``--release`` alone, and its record check compared the figures with the
record of r08 and r09 (``signoff.csv``), which it passed on both levels.

2. Result
=========

Both verdicts were SIGNOFF PASS: ``vp8_me`` with 29 checks passing and
``vp8_me_eco`` with 30, the record check included. The project's own checks
passed: the floorplan check and its planted faults, the scan shift through
all eight chains of both revisions, the four-state checks of the RTL and
the netlist, the equivalence proof of the revision's routed netlist against
the patched RTL (EQUIVALENT, 83 s), the pin table against both abstracts
and its planted fault, the clock report of both revisions, and the route
usage. The following table gives the main figures.

================================= ======================= =======================
Figure                            Base                    Revision
================================= ======================= =======================
Verdict                           PASS, 29 checks         PASS, 30 checks
Setup WNS, func, slow             +1.079 ns               +0.903 ns
Hold WNS, fast                    +0.048 ns               +0.048 ns
Cells (size check)                57,165                  57,176
Cell area                         1,360,300 um2           1,362,300 um2
Die area                          4,651,100 um2           4,651,100 um2
Wire length                       4,563,700 um            4,598,900 um
Power, workload, typical          103.97 mW               104.05 mW
Static IR drop, VDD / VSS         0.328 % / 0.155 %       0.328 % / 0.155 %
Coverage, lines / branches        99.5 % / 99.2 %         99.5 % / 99.0 %
Mutants, all / control            30 of 30 / 16 of 20     30 of 30 / 17 of 20
Cycles per macroblock / latency   1,066.6 / 1,200         1,066.6 / 1,200
DRC time (main rules)             1,738 s                 1,805 s
================================= ======================= =======================

Every figure equals that of r08 and r09 to the digits recorded, and the
layouts equal those of r10 (same final DEF of both revisions, by checksum).
The clock report and the route usage equal r10's.

3. DRC rules left out
=====================

The release bars leave out the kit's extra DRC rules for a block of over
10,000 cells (``note: the kit's extra rules were not run: this is a release
of over 10,000 cells``). The run checked the 590 main rules of the kit's
deck on each GDS, with 0 markers. The last whole runs that included the
extra rules are r08 for the base and r09 for the revision, with 0 markers;
their DRC took 5,760 s and 5,451 s. The layouts have not changed since.
Density was not checked in any run, as the command notes.

4. Hand-off views
=================

Every view of the integration notes' table was found at its path in the
release clone for both revisions: GDS, LEF, Liberty at the slow, typical
and fast corners, netlist, SPEF, the SDC of modes ``func`` and ``shift``,
and the clock table. They were checked by a listing of each path, not
opened in a chip-level tool.

5. Deliverables
===============

The requirements' list of deliverables was read against the repository at
the release commit. The following table gives where each item stands.

=============================== ==================================================
Deliverable                     Where
=============================== ==================================================
RTL and testbench               ``rtl/`` (one module per file), ``tb/`` with its
                                notes, ``model/`` and ``tests/cases``
Constraints by mode             ``constraints/`` (``func``, ``shift``, common)
Synthesis                       ``tools/synth.tcl``
Scan                            ``flow/scan_swap.tcl``, ``flow/scan_chains.tcl``
Floorplan and power grid        ``flow/floorplan.tcl``, ``flow/grid.tcl``
Placement                       ``flow/global_place.tcl``, ``flow/detail_place.tcl``
Clock tree                      ``flow/cts.tcl``, ``flow/clock_report.tcl``
Routing                         ``flow/global_route.tcl``, ``flow/detail_route.tcl``
ECO                             ``flow/eco.tcl``, ``flow/revision_eco.tcl``,
                                ``eco/`` and the hooks in ``tools/hooks``
Sign-off configuration          ``signoff/``
Documents                       specification (floorplan and clocking in
                                section 7), floorplan, interface, integration
                                notes, design review in ``doc/``
Runs                            ``runs/`` (table and records)
Hand-off views                  ``make final`` and ``make eco-layout`` (section 4)
README                          picture, targets against results, status
=============================== ==================================================

6. Unchecked
============

The lock check is not applicable in a clone outside the project's home,
since the locked copy is not there; the working checkout passes it. The
mutant proofs are not part of the run (``make mutant-proofs`` fails while
survivors 93, 102 and 106 are listed, testbench notes, section 7).
