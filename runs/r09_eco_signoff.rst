============================================
r09: SIGNOFF PASS of the edge clamp revision
============================================

1. Run
======

``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 79000f9, with an empty build folder: the base flow to its routed,
filled database (the layout of r08), the revision's synthesis, the layout
ECO stage, the revision's views, then the sign-off command on
``signoff/vp8_me_eco.toml`` and the project's own checks of the revision
(the equivalence proof of its routed netlist against the patched RTL and the
scan shift through its eight chains). The run took 99 minutes, of which the
DRC check ran for 5,451 s. The short excerpt is ``r09_signoff_summary.txt``.
The ECO layout of this run is identical to the one built here with
THREADS=4 (same final DEF, by checksum).

2. Result
=========

The verdict was SIGNOFF PASS with 30 checks passing, frozen and the cell
budget among them; the proof ended EQUIVALENT (89 s) and the scan shift
passed on all eight chains. The following table compares the revision with
the base of r08.

================================= ======================= =======================
Figure                            Base (r08)              Revision (r09)
================================= ======================= =======================
Verdict                           PASS                    PASS
Setup WNS, func, slow             +1.079 ns               +0.903 ns
Hold WNS, fast                    +0.048 ns               +0.048 ns
Cell area                         1,360,300 um2           1,362,300 um2
Wire length                       4,563,700 um            4,598,900 um
Power, workload, typical          104.0 mW                104.1 mW
Static IR drop, VDD               0.328 %                 0.328 %
Cells added and moved             none                    180 added, 0 moved (at
                                                          most 300)
Frozen items                      none                    0 changes outside the
                                                          listed exceptions
================================= ======================= =======================

The revision's worst setup path runs from ``u_sequencer.u_frame.mb_y[1]``
to ``u_window.coarse_edges[3]``, whose flop sits on a clock leaf over 500 um
from its logic (ECO notes, section 6).

3. Bench of this run, and the change after it
=============================================

The revision's design file of this run held the base runs without the
neighbours run, which the base had gained with the mutant fixes, so its
mutants check caught 29 of 30 and 15 of 20 (survivors 9 and 98 besides the
base's four). The neighbours run was added after the run, and the second
seed of the resets run left the file, since the command takes at most 12
runs (commits after 79000f9). ``signoff run --only
design,bench,coverage,mutants`` on the revision then passed: 99.5% of lines,
99.0% of branches, mutants 30 of 30 and 16 of 20 with the base's four
survivors. No whole run has followed that change.

4. Unchecked
============

The sign-off command reports rebuilt, levels and faults as not applicable
to this configuration, and record as not compared in a run that writes it.
The design is flat, so flat timing across a hierarchy does not apply.

5. Known weaknesses
===================

The revision signed off with two weaknesses that a later revision should
not repeat.

The ten new flops sit on ungated clk leaves 520 to 670 um from the logic
that the netlist update placed them by. The leaves near that logic are the
decision unit's gated ones, the nearest ungated leaves with room under the
fanout limit are that far away, and the clock tree is frozen. Their data wires
carry the distance, and the one path that missed setup before repair, from
``u_sequencer.u_frame.mb_y[1]`` to ``u_window.coarse_edges[3]``, took 40
setup buffers. A leaf buffer next to the new flops would remove both, but
it changes the frozen tree. Within the freeze, spare clk leaves with room,
left in the base near the window manager's edge logic, would serve the
next revision.

Hold at the fast corner is +0.048 ns into the data input of
``u_window.u_current_0``, as in the base (r08). It is met with the 0.05 ns
hold uncertainty already counted, but it is the thinnest margin of the
block. Raising the routed repair's hold margin on extracted wires (now
0.05 ns) would pad that path further at the cost of a few hold cells.
