==========================================
Warta-ME revisions and layout ECOs
==========================================

1. Design
=========

The edge clamp revision lets the reference fetch unit leave out the border
rows above and below the frame. With CONTROL.EDGE_CLAMP set, every window read
beyond the frame's top or bottom row returns that edge row, in the reference
banks and in the coarse memory. With the bit clear the engine behaves exactly
as the base revision. The rule is given in the interface document (*Warta-ME
motion estimation engine: interface*, sections 4.1 and 8.1).

The clamp sits between the registered read rows and the read address pins of
the macros, where the address path has several nanoseconds of setup slack.
Only ``me_window.v`` changes, and no port is added at any level. The following
table lists the change.

======================== ==================================================================
Item                     Change
======================== ==================================================================
frame_edges              Decoded from mb_y, frame_height_mb and mb_edge_clamp: first or
                         second macroblock row, last or second-to-last row
coarse_edges (4 flops)   frame_edges taken at mb_start, for the coarse reads
search_edges (4 flops)   coarse_edges taken at phase_start, for the full-sample and
                         sub-sample reads
window_row               read_row clamped to window rows 24 or 8 at the top and 39 or 55
                         at the bottom, to all eight banks
coarse_read_row          Coarse read row clamped to 6 or 2 at the top and 9 or 13 at the
                         bottom
======================== ==================================================================

Each read path keeps its own copy of the limits because the coarse search of
macroblock n+1 starts while the sub-sample reads of macroblock n still run.
The base revision holds three unused copies of mb_y, frame_height_mb and
EDGE_CLAMP in the window manager, which synthesis removes. The patch replaces
them with the eight limit flops.

2. Size
=======

The base synthesis also removes the clk-side copies of EDGE_CLAMP in the
sequencer (``u_receiver.edge_clamp`` and ``u_frame.mb_edge_clamp``), because
nothing reads them in the base revision. The revision brings them back, so it
adds ten flops in all. The following table compares the synthesized netlists
of the base and patched RTL, made from the same checkout with ``make synth
BUILD=build/clamp/base`` and ``make eco-synth``.

=========================================== ============ ============
Figure                                      Base         Revision
=========================================== ============ ============
u_window logic cells                        10,395       10,479
u_window flops                              2,837        2,845
u_sequencer flops                           345          347
Logic cells feeding only the new paths      0            95
Buffers in the read row address cones       6            2
Bank read address slack, ideal clock (ns)   6.49         4.52
Coarse read address slack, ideal clock (ns) 7.15         6.49
=========================================== ============ ============

The logic count is taken from the fan-in cones of the row address pins and of
the ten new flops, counting only gates whose every load lies in those cones.
Unit totals of unchanged units move by up to 50 cells between the two
syntheses, so the unit figures above carry that noise.

3. Use
======

The base RTL stays as it is. ``make eco-rtl`` copies ``rtl/`` to
``build/clamp/rtl`` and applies ``edge_clamp.patch`` with ``patch -p1 -F0``,
so that a hunk whose context has moved fails rather than applying with fuzz.
The patch was rebased onto the release 2.0 RTL, whose bank read enables
changed the context of every bank hunk; the changes that it makes are those
of release 1.1. The revision's release 1.1 RTL in ``build/v1.1/clamp/rtl``,
which the reset crossing check's fault run takes, is made from the base's
release 1.1 RTL with the patch of release 1.4's commit. The following table
lists the targets.

============== =====================================================================
Target         Function
============== =====================================================================
eco-rtl        Patched copy of the RTL in build/clamp/rtl
eco-bench      Testbench on the patched copy: the edge clamp cases and every base run
eco-synth      Synthesis of the patched copy into build/clamp/synth
eco-layout     Metal-only revision on base 2.0 (section 10), with GDS, views and
               clock report, in build/clamp
eco-equiv      Equivalence of the revision's routed netlist with the patched RTL
eco-scan-sim   Shift through all eight chains of the revision's routed netlist
eco-signoff    The sign-off command on ``vp8_me_eco``, then eco-equiv, eco-scan-sim
               and the pin and view checks
============== =====================================================================

The sign-off configuration ``signoff/vp8_me_eco.toml`` reads the patched copy
through ``designs/vp8_me_eco.json`` and compares the final layout with base
2.0.

4. Cases
========

Two cases test the revision, both written by ``model/gen_cases.py`` for a
6x3 frame with motion across the top edge in macroblock rows 0 and 1 and
across the bottom edge in rows 1 and 2. The following table lists them.

========== ========== ==================================================================
Case       EDGE_CLAMP Reference stream
========== ========== ==================================================================
eco_edges  1          random data in every row above and below the frame
eco_off    0          border-extended, as in the base revision
========== ========== ==================================================================

The base RTL fails eco_edges on every result beat and passes eco_off. The
patched RTL passes both, and every base run of the testbench.

``make eco-bench`` runs the two cases (eco_edges twice) and all eleven base
runs on the patched RTL. The sign-off command takes at most 12 runs, so the
revision's design file (``designs/vp8_me_eco.json``) holds the base runs
without the second seed of the resets run, plus eco_edges and eco_off.

5. Layout ECO
=============

Sections 5 to 9 describe releases 1.1 to 1.4, whose stages and make rules
stay in release 1.4's commit (``make release-1.4`` builds its base layout
from there). Release 2.0 is section 10.

The revision's release 1.1 layout is an ECO on the routed, filled base
database (``build/final``), made by ``flow/revision_eco.tcl``. Release 1.2
uses the same stage on both revisions (section 7). Outline, pins, memories,
grid and clock tree stay. The steps are:

1. ``scripts/eco_netlist.py`` gives the revision's synthesized netlist the
   base layout's scan: every register keeps its scan twin, scan enable and
   the scan data of its place in the chain, and each scan output is driven
   by the last register of its chain. New registers become scan twins.
2. The stage removes the fill, opens the router's incremental session and
   has the base take on that netlist. Cells that still serve stay; the
   buffers and hold cells of the row address nets, which the clamp now
   drives, serve nothing and go.
3. Each new register is moved onto the nearest ungated leaf of its clock's
   tree that has room under the fanout limit of 8, placed beside a register
   of that leaf, and threaded into the scan chain in front of it. Its scan
   enable and reset pins take the nearest net of their buffer trees with
   room, and a pin on a new net stays there for fanout repair. The stage
   writes the new chain listing, without registers that the update removed.
4. New cells are legalised with every base cell locked (a cell that keeps a
   base name but not its master is new), the changed nets
   are routed, and timing is repaired on extracted wires with base cells
   locked and no hold padding of ends that already meet the margin.
5. Fill, checks, the hand-off netlist, SPEF and reports follow, as for the
   base. ``changes.rpt`` lists every cell added, removed, moved or resized.

In release 1.1 the sign-off configuration ``signoff/vp8_me_eco.toml``
compared the result with the base database (``[frozen]``) and bounded the
cells added and moved to 300.

6. Results of release 1.1
=========================

The following table gives the layout ECO on the base of run r08, as its
stage report (``changes.rpt``, ``new_registers.rpt``) and the whole sign-off
run r09 (SIGNOFF PASS, ``runs/``) give them.

=================================== ===========================================
Figure                              Value
=================================== ===========================================
Cells added                         180: 72 gates, 10 flops, 16 inverters and
                                    8 tie cells of the netlist update, 34
                                    buffers of slew and fanout repair, 40 of
                                    setup repair
Base cells moved or resized         0
Base cells removed                  44 buffers and hold cells of the row
                                    address nets
Setup / hold slack (sign-off)       +0.903 / +0.048 ns
Sign-off checks                     30 pass, frozen and the cell budget
                                    among them; 4 not applicable
Routed netlist against patched RTL  EQUIVALENT (equivalence checker, 89 s)
Scan shift                          all 8 chains, 1,798 to 1,803 flops on clk
=================================== ===========================================

The ungated clk leaves with room under the fanout limit lie 520 to 670 um
from the places that the netlist update first gave the new flops, which sit
among the decision unit's gated leaves. Each new flop is therefore placed on
its leaf and its data wires carry the distance. That cost one setup path
(``coarse_edges[3]``, -0.308 ns before repair), which the 40 setup buffers
mended.

7. Release 1.2
==============

Release 1.2 adds the reset crossing fix of design review S4, S5 and S6 to
both revisions. The change is given in the specification (section 7.2) and
the interface document (section 9), and ``reset_fix.patch`` holds it as the
difference of release 1.2 from release 1.1. The release 1.1 sources are the
release 1.2 sources (section 8) with the patch taken out, which must match
the checksums of ``release_1.1.md5``.

Each revision of release 1.2 is a functional ECO on its own routed release
1.1 layout, made by the stage of section 5: the base on ``build/final`` and
the edge clamp revision on ``build/clamp/final``. Both 1.1 layouts still
rebuild from the committed files, by the flow from synthesis for the base
and by the release 1.1 ECO for the revision. ``make start-layout`` builds
them and compares their DEFs with the checksums of release 1.1 in
``release_1.1_layout.md5``. The sign-off configurations compare each 1.2
layout with its 1.1 start (``[frozen]``) and bound the cells added and moved
to 150. The release 1.2 layouts are now built in ``build/v1.2`` and
``build/clamp/v1.2`` as the start of release 1.3 (section 8).

Two cases were met that the release 1.1 ECO had not. Registers whose reset
changed get another cell type suffix from synthesis, so
``scripts/eco_netlist.py`` gives them their base names and the layout keeps
them in place. A register that synthesis removes (``config_edge_clamp`` in
the base) leaves its chain, and its successor takes its scan data.

The following table gives the layout ECO of each revision in the layout run
r16 (``changes.rpt`` and the stage log).

=================================== ======================= =======================
Figure                              Base                    Edge clamp revision
=================================== ======================= =======================
Cells added                         21                      20
Cells moved or resized              1                       1
Cells removed                       19                      13
New registers                       4                       4
Setup / hold slack after the stage  +1.202 / +0.068 ns      +1.147 / +0.068 ns
=================================== ======================= =======================

The cells added are the four registers, tie cells for the reset pins of the
five flops whose reset was removed and of the three delay flops, the gates of
the new transfer condition and three repair buffers. The moved cell is a gate
whose name synthesis gave to the new reset multiplexer. The removed cells are
the comparison of the held copy with the registers, and in the base the
unread ``config_edge_clamp``.

8. Release 1.3
==============

Release 1.3 fixes design review S7 and S8 in the APB register file of both
revisions. The pending flag of the configuration transfer is reset by the APB
reset itself, and the transfer also waits for the held copy's delayed reset
to end, so a write answered in the first cycles after the APB reset is sent.
A transfer held over the APB reset, whose access phase is seen without its
setup phase, answers with PSLVERR and has no effect. The change is given in
the specification (section 7.2) and the interface document (section 9), and
``crossing_fix.patch`` holds it as the difference of ``rtl/`` from release
1.2. ``rtl/`` holds release 1.3, and the release 1.2 sources are ``rtl/``
with the patch taken out, which must match the checksums of
``release_1.2.md5``.

Each revision of release 1.3 is a functional ECO on its own routed release
1.2 layout, made by the stage of section 5: the base on ``build/v1.2/final``
and the edge clamp revision on ``build/clamp/v1.2/final``. Both 1.2 layouts
rebuild from the committed files as section 7 gives, on the 1.1 layouts,
which rebuild as before. ``make start-layout`` builds all four and compares
their DEFs with ``release_1.1_layout.md5`` and ``release_1.2_layout.md5``.
The sign-off configurations compare each 1.3 layout with its 1.2 start
(``[frozen]``) and bound the cells added and moved to 50. The following
table lists the targets.

============== =====================================================================
Target         Function
============== =====================================================================
start-layout   The release 1.1 and 1.2 layouts of both revisions, checked against
               their checksums
fix-layout     Layout ECO of the base in build/v1.3, with GDS, views and clock report
eco-layout     Layout ECO of the edge clamp revision in build/clamp/v1.3
fix-equiv      Equivalence of the base's routed netlist with rtl/
fix-scan-sim   Shift through all eight chains of the base's routed netlist
rdc-check      Reset-domain crossing check of both routed netlists
============== =====================================================================

The following table gives the layout ECO of each revision in the layout run
r18 (``changes.rpt`` and the stage log).

=================================== ======================= =======================
Figure                              Base                    Edge clamp revision
=================================== ======================= =======================
Cells added                         6                       6
Cells moved or resized              0                       0
Cells removed                       1                       1
New registers                       0                       0
Setup / hold slack after the stage  +1.204 / +0.068 ns      +1.148 / +0.068 ns
=================================== ======================= =======================

The cells added are the gates of the new transfer condition and of the
PSLVERR term and one repair buffer, and the removed cell is the gate of the
old transfer condition. ``config_pending`` keeps its place and chain, with its reset
pin moved to the APB reset net. Every scan chain is that of release 1.2.

9. Release 1.4
==============

Release 1.4 changes no function. Both revisions keep the release 1.3 RTL.
The base gains spare cells placed by plan (floorplan document, section 6), and
the edge clamp revision is built from that base by changing metal and vias
only, so that the two revisions share every base layer and the choice
between them can wait for the metal masks.

Base 1.4 is made by ``flow/spare_base.tcl`` on the routed release 1.3 base
in ``build/v1.3/final``. The stage places the spares of the plan in the free
sites of their regions with every release 1.3 cell locked, puts the spare
flops on clock leaves and in the scan chains, ties the spare inputs, routes
the changed nets and fills the rows again. ``changes.rpt`` lists every cell
added and every fill cell removed, ``spare_clocks.rpt`` each spare flop's
leaf and each new leaf buffer with its reason, and ``spare_chains.rpt`` each
spare flop's place in its chain. The sign-off configuration of the base
compares base 1.4 with the release 1.3 base, with the spare cells named as
the only exception (``[frozen]``).

The revision is made in five steps, each a make rule under
``build/clamp/v1.4/layout``:

1. ``scripts/eco_netlist.py`` gives the revision's release 1.3 netlist the
   scan of base 1.4, as for a functional ECO.
2. ``flow/netlist_diff.tcl`` has base 1.4 take on that netlist as the
   functional ECO stage would, and records the cells that the update adds
   and removes, the pins of kept cells that it moves, and every pin of each
   net that an added cell touches. Nothing of that session is kept.
3. ``scripts/spare_patch.py logic`` writes the added gates as a module of
   assignments, with the nets that they share with the layout as ports.
   Synthesis maps it onto the spare types alone.
4. ``scripts/spare_patch.py edits`` joins the mapped gates, the new
   registers, the removed cells and the moved pins into an edit list. A
   buffer tree that the update removes is kept whole where all its loads
   move to one new net with one parity, and is then driven by the new net,
   or by the new net through a spare inverter.
5. ``flow/spare_revision.tcl`` carries out the list on base 1.4. Each new
   register takes the free spare flop of its clock nearest to where the
   update placed it, and its output net takes the register's name. The
   window's limit flops keep the spare's reset pin tied high, as their RTL
   has no reset, and the others join the nearest net of their reset tree
   with room. Each gate takes the nearest free spare of its type to the
   cells on its nets, and a pass then moves gates between free spares of
   their type to shorten their nets. Nets of the patch whose pins lie over
   300 um apart, or that load a net of the layout over the fanout limit,
   get trees of free spare buffers. Every cell is then locked and the
   changed nets are routed. The stage stops if any cell was added, removed,
   moved or resized.

The sign-off configuration of the revision compares it with base 1.4
(``[frozen]``: ports, pins, pin order, outline, placement, base layers and
clock tree, and the TopMetal1 and TopVia1 layers) and bounds cells added,
removed, moved and resized together at 0. The following table gives both
stages in the layout run r20 (the stage logs and reports).

=================================== ======================= =======================
Figure                              Base 1.4                Revision 1.4
=================================== ======================= =======================
Spare cells                         1,098 added             163 used
Tie cells, leaf buffers             865, 5 added            none added
Cells moved, resized or removed     0                       0
Fill cells removed                  8,824                   0
Gates on spares                                             107, plus 42 buffers
                                                            and 3 inverters
New registers on spare flops                                11
Row address trees kept                                      16 (44 cells)
Antenna jumpers of the router       1                       6
Setup / hold slack after the stage  +1.201 / +0.068 ns      +1.121 / +0.068 ns
=================================== ======================= =======================

Release 1.4's commit holds the picture of this revision on base 1.4 (run
r20); section 10 gives release 2.0's.

The following table lists the targets.

============== =====================================================================
Target         Function
============== =====================================================================
start-layout   The release 1.1, 1.2 and 1.3 layouts of both revisions, checked
               against their checksums
fix-layout     Base 1.4 in build/v1.4, with GDS, views and clock report
eco-layout     Revision 1.4 in build/clamp/v1.4
fix-equiv      Equivalence of base 1.4's routed netlist with rtl/
eco-equiv      Equivalence of revision 1.4's routed netlist with its RTL
spare-report   Spares by type and region, used and left, in both layouts
spare-dry-run  The revision's netlist update on the base 1.3 layout, mapped by part
spare-trial    One spare of each kind through the sign-off's logic checks
spare-pictures Pictures of base 1.4's spares and of the revision's wiring
============== =====================================================================

10. Release 2.0
===============

Release 2.0 recovers power with the enables and clock gates of the
specification's section 8 and changes no function. Base 2.0 is built from
``rtl/`` through the whole flow, with release 1.4's outline, pins and macro
places and the spares of the plan placed after global placement
(floorplan document, section 6). The edge clamp revision 2.0 is built from
base 2.0 by changing metal and vias only, as in release 1.4, so that the
two revisions share every base layer.

The revision is made in the five steps of section 9, each a make rule under
``build/clamp/layout``, with base 2.0 in ``build/final`` as the start:

1. ``scripts/eco_netlist.py`` gives the revision's netlist the scan of base
   2.0.
2. ``flow/netlist_diff.tcl`` has base 2.0 take on that netlist and records
   what the update adds, removes and reconnects.
3. ``scripts/spare_patch.py logic`` writes the added gates as a module of
   assignments, which synthesis maps onto the spare types alone.
4. ``scripts/spare_patch.py edits`` writes the edit list. Since the spare
   flops of base 2.0 were placed before the clock tree and stitching, hold
   repair put buffers on some scan links into them. The revision's netlist
   has no spares, so the update removes those buffers with the spares. Both
   stay: spares by name, and every removed cell whose loads are all spares,
   or other such cells. A pin that the update takes off a spare's output
   also stays, such as the input of a hold buffer on the scan link out of a
   spare flop, which the update moved onto the flop before it; the shift
   test of release run r24 failed on ten such moves (commit 686fe72 keeps
   them).
5. ``flow/spare_revision.tcl`` lifts the base's ``dont_touch`` from the
   spares and ties, and carries out the list as in release 1.4. It then
   moves each input that the update took from a leaf of a base buffer tree
   more than 250 um from the spare to the point of that tree nearest the
   spare, up towards the root, through a free spare inverter where the
   parity differs. The update had taken the row address inverted at the
   east bank stack for a gate in the spine, which left a smallest-size
   inverter driving 620 um of wire and the revision 0.48 ns short of its
   setup target. A far spare load of a smallest-size driver also goes
   behind a free buffer within 60 um of that driver, where there is one.

The patch is mapped for the fewest levels (floorplan document, section
6.1): 125 gates in 8 levels where an area mapping gave 107 gates in 16.

The following table gives both layouts in run r23 (the stage logs and reports).

=================================== ======================= =======================
Figure                              Base 2.0                Revision 2.0
=================================== ======================= =======================
Spare cells                         1,168 placed            226 used
Tie cells                           622                     none added
Cells moved, resized or removed                             0
Gates on spares                                             125, plus 78 buffers
                                                            and 12 inverters
New registers on spare flops                                11
Inputs moved up a buffer tree                               9
Row address trees kept                                      17 (4 behind an
                                                            inverter)
Antenna jumpers of the router                               3
Setup / hold slack after the stage  +0.471 / +0.100 ns      +0.466 / +0.100 ns
=================================== ======================= =======================

In the release run r25 (commit f20b683, after commit 686fe72) the revision
uses 228 spares, 161 in region a, 13 in b and 54 in c (run r25, section 5),
with the same setup slack after the stage.

The following picture gives the revision on base 2.0 in run r25, drawn by
``scripts/spare_picture.py`` (``make spare-pictures``): used spare gates in
red and used spare flops in magenta, free spares in grey, and the routed
wires of the nets that the revision adds or changes in orange, those of
tie nets thinner and paler. The long wires are the row address trees'
roots to both bank stacks and the coarse search's row logic.

.. image:: ../doc/spares_revision.png
   :width: 600
