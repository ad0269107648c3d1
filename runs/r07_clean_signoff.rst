==================================================
r07: first whole sign-off from a clean checkout
==================================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
77bb9ef, with an empty build folder: synthesis, floorplan, scan, placement,
clock tree, routing, routed repair, fill, GDS, then the sign-off command on
``signoff/vp8_me.toml`` (both modes, ``func`` and ``shift``, at the slow,
typical and fast corners) and the project's own checks (floorplan, scan
shift through all eight chains, four-state checks of the RTL and the
netlist). The run took 99 minutes: about 5 for the flow and 94 for the
sign-off command, whose DRC check ran for 5,617 s beside the others. The short
excerpt is ``r07_signoff_summary.txt``.

The layout of this run is identical to the one built here with THREADS=4
(same final DEF, by checksum), so the flow repeats across the two thread
counts tried.

2. Figures
==========

All figures below are the sign-off command's unless named otherwise.

================================= ===================================================
Figure                            r07
================================= ===================================================
Setup WNS, func, slow             +1.080 ns (TNS 0)
Hold WNS, func and shift, fast    +0.048 ns (``current_store[32]`` into the current
                                  memory's data input)
Hold WNS, func, slow              +0.190 ns
Global route overflow             0 (the stage stops on any)
Router DRC / sign-off DRC         0 / 0 markers (862 KLayout rules)
LVS, antennas                     clean, 0 nets
Cell area / core area             1,360,200 / 4,562,890 um2
Starting utilization              51.9 % (floorplan check)
Power, workload, typical          104 mW
Static IR drop                    0.33 % VDD, 0.16 % VSS (limit 3 %)
Coverage, lines / branches        99.52 % / 99.23 %
Mutants, all / control            30 of 30 / 16 of 20
Synthesized cells                 57,165 (size check, buffers and ties aside)
Bench                             1,066.6 cycles/MB, latency 1,200 fixed
================================= ===================================================

Clock arrival at the memories' clock pins and the lead of the registers
that drive them, from the flow's ``memory_clocks.rpt`` of this layout (R8):
leads of 0.18 to 0.60 ns at the slow corner and 0.07 to 0.26 ns at the fast
one; the worst hold into a memory input was +0.126 ns (slow) and +0.068 ns
(fast) in the flow's own timing, and +0.048 ns (fast) in sign-off.

3. Failures and causes
======================

The verdict was SIGNOFF FAIL with 28 checks passing.

- electrical: five pins over the slew limit at the slow corner in both
  modes, worst ``u_decision.u_constants.u_gate_floored.u_cell/SCE`` at
  2.537 ns against 2.507. An ``sg13g2_inv_1`` drove a long branch of the
  ``scan_mode`` tree (345 fF) to four clock gates' test enables. Case
  analysis holds that net constant, and the layout tool's timer reads no
  slew on constant nets, so no repair saw it. Fixed in commit 0818164: the
  routed repair ends with a slew pass that takes constant nets too. On the
  rebuilt layout ``signoff run --only electrical,slack,clocks`` passed all
  19, 39 and 16 items.
- record: ``--record`` wrote ``runs/signoff.csv``, and the row
  ``vp8_me:record`` of ``signoff/pending`` then covered nothing, which the
  check fails. The row was removed in commit 15da9a2.

The design is flat, so flat timing across a hierarchy does not apply.
