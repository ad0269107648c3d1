==========================================================================
r20: release 1.4 spare cells and the metal-only revision, on the dev build
==========================================================================

1. Run
======

Base 1.4 and the metal-only edge clamp revision 1.4 were built in the
working checkout at commits 5a87339 to 3ba90e5 with ``THREADS=8``, on the
release 1.3 layouts of the r18 build, whose DEFs equal the release
checksums (``6043536c`` and ``2100156d``). Each stage took under a minute
and a half. The sign-off command ran the groups logic and timing on both
layouts, and the groups layout and decks without the kit's extra DRC rules.

2. Dry run
==========

``make spare-dry-run`` had the routed base 1.3 layout take on the edge clamp
revision's release 1.3 netlist, recorded the update and mapped its gates by
part onto the spare types. The update added 114 cells (95 gates, 11 flops,
8 tie cells), removed 44 buffers and inverters of the row address trees and
moved 43 memory address pins (``B_ADDR[6:2]`` of the eight window banks and
three bits of the coarse memory) to new nets.

============================ ================================= ===================
Part (places of the update)  Gates mapped onto the spare types Flops
============================ ================================= ===================
Window (spine and coarse     105: 26 INV, 21 NOR2, 16 NAND2,   9 on clk: 8 without
search)                      12 AOI22, 11 NAND3, 10 AOI21,     reset, 1 on the
                             5 OAI21, 3 XNOR2, 1 XOR2          core reset
APB side                     5: 4 OAI21, 1 INV                 1 clk on the core
                                                               reset, 1 pclk on
                                                               the APB reset
============================ ================================= ===================

The plan (floorplan document, section 6) takes twice the window part and
its flops in region a, with 74 buffers and delay cells for repair, and the
APB side's cells with a reserve for a crossing change of release 1.2's size
in region b.

3. Trial of one spare of each kind
==================================

``make spare-trial`` placed one spare of each type in region a and a NAND2
and a pclk flop in region b (``flow/spares_trial.txt``) on the release 1.3
base, and ran the sign-off command's equiv, structure, crossings and
constrained checks and the shift test of every chain on it. All passed.

=================== =====================================================
Check               What it said of the spares
=================== =====================================================
equiv               12,726 of 12,726 registers proved; the two spare
                    flops are no register of the synthesized netlist and
                    were not counted, and nothing fails on them
structure           no latch, loop, constant output, unread input or
                    undriven net: the open outputs of the spares and
                    their tied inputs are no finding
crossings           no unlisted crossing: the pclk spare flop's chain
                    neighbours are pclk registers
constrained         every endpoint constrained in both modes (54,899),
                    the spare flops' D pins included, since their clock
                    pins are on leaves
scan shift          chains 2 and 7 one flop longer (1,799 and 140), 200
                    bits through each chain, 0 wrong
=================== =====================================================

The trial ran on a layout of its own after a first build of the whole
plan, not before it, and found nothing that the plan had to change.

4. Base 1.4
===========

The stage placed 1,098 spares, 865 tie cells and 5 leaf buffers, moved,
resized or removed no release 1.3 cell, and took 8,824 fill cells out
(``changes.rpt``). No clk leaf near region a had room, so its 18 flops went
on three new leaf buffers; region b's flops went on one new pclk and one
new clk leaf buffer, and region c's 30 flops beside 30 clk leaves with
room (``spare_clocks.rpt``). The router inserted 1 layer jumper for an
antenna rule and left no violation. After the stage, setup was +1.201 ns
and hold +0.068 ns, against +1.204 and +0.068 ns for release 1.3. The slew,
capacitance and fanout violators of the stage's own report were the same
pins as in release 1.3, and the sign-off passed them.

A first build grouped tie pins in rows of 30 um, six to a tie, across row
ends: 36 of 365 tie nets spanned over 500 um. Groups now stay within one
row and 60 um, which takes 865 ties.

5. Revision 1.4
===============

The revision was built five times. Each attempt changed the stage or the
plan for the cause that the failing paths and the layout gave.

======= ================================== =============== ===================================
Attempt Method                             Setup, stage    Cause of the miss
======= ================================== =============== ===================================
1       Gates on the nearest free spares   -16.06 ns       one AOI21 spare drove all eight
        of their type                                      banks' row address pin, 8 ns and
                                                           a slew of 11 ns at the pins
2       Nets of the patch spread over      -1.60 ns        the gates of the edge logic
        300 um or over the fanout limit                    zigzagged between spares of region
        get trees of free buffers                          a and b
3       A pass moves gates between free    +0.625 ns       sign-off: the coarse memory's
        spares to shorten their nets; base                 ``B_ADDR[5]`` slew 0.637 ns (limit
        nets over the fanout limit take                    0.595) and a reused BUF1 at 338 fF
        their spare loads behind a buffer                  (limit 300); the row address slew
                                                           was near the limit at six banks
4       Buffer trees of the update kept    +1.100 ns       none (groups logic and timing
        whole and driven by the new net,                   passed: setup +0.624 ns, hold
        through a spare inverter where                     +0.049 ns); region c held 694 free
        the parity is odd; no BUF1                         spares against a minimum of 700
5       Plan: region a gains buffers and   +1.121 ns       none
        delay cells to the 74 of the
        release 1.1 repair; region c's
        least count for the revision 680
======= ================================== =============== ===================================

In the final build, 107 gates, 42 buffers and 3 inverters of the patch and
the 11 new registers sit on spares, 16 row address trees (44 cells) are
kept and no cell is freed. The stage reported 0 cells added, removed, moved
or resized. ``spare_report.py`` gave the following counts.

====== ======= ==== ==== =======
Region Placed  Used Free Minimum
====== ======= ==== ==== =======
a      316     130  186  160
b      62      13   49   45
c      720     20   700  680
====== ======= ==== ==== =======

The revision changed 343 nets, 60.1 mm of wire, counting the tie nets that
the used spares left (``scripts/net_lengths.py``). The following lines give
its longest nets.

.. code-block:: text

   net                                               pins  length um  layers (um)
   eco_net17297_root                                    3     1646.1  Metal2 1, Metal3 9, Metal4 220, Metal5 1417
   eco_net17295_root                                    3     1620.9  Metal3 11, Metal4 424, Metal5 1186
   eco_net17295_root_1                                  3     1534.6  Metal2 1, Metal3 67, Metal4 202, Metal5 1264
   eco_net17299_root                                    3     1520.6  Metal2 3, Metal3 126, Metal4 130, Metal5 1261
   _0119_                                               6     1150.6  Metal2 56, Metal3 45, Metal4 549, Metal5 501

The router found 6 nets over the antenna rules at global route and mended
each with a layer jumper (``GRT-0302``), so no diode was needed; check_antennas
then found none. The spare diodes of regions a and b stay free.

6. Sign-off groups and own checks
=================================

The sign-off command ran the groups logic and timing on the final builds
of both layouts, and the groups layout and decks without the kit's extra
DRC rules (a configuration in the build folder that includes the project's
and sets ``extra_rules = false``, not committed). The following table gives
the results.

=============================== ======================= =======================
Figure                          Base 1.4                Revision 1.4
=============================== ======================= =======================
logic (frozen, equiv, rtl,      pass                    pass
structure, crossings)
timing                          pass                    pass
layout and decks                pass                    pass
Setup, slow corner with OCV     +1.078 ns               +0.657 ns
Hold, fast corner               +0.049 ns               +0.049 ns
Power, workload, typical corner 104.38 mW               104.43 mW
IR drop, VDD and VSS            0.33% and 0.16%         0.33% and 0.16%
=============================== ======================= =======================

The revision's worst path runs from ``u_sequencer.u_receiver.height_mb[1]``
through a release 1.3 buffer whose net now also reaches the spares of the
edge logic (1.08 ns of slew), then ten spare gates and two spare buffers to
the spare flop that holds ``u_window.coarse_edges[2]``.

The project's own checks on both layouts passed: the equivalence checker
proved each routed netlist equal to its RTL (``make fix-equiv``, 156 s, and
``make eco-equiv``, 169 s), the shift test passed through all eight chains
of each (1,798 to 1,817 flops on clk, 143 on pclk), the reset-domain
crossing check found no path breaking its rule (33 and 34 paths judged),
and the pin table and the corner views held. ``make spare-report`` passed
on both, and ``make spare-report-fault`` failed the copy of base 1.4
without region b's spares on that region's minimum (0 free against 62).
The stricter copy of the kit's antenna deck found 0 markers in either GDS
(``make antenna-strict``).
