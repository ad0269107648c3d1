============================================
Warta-ME motion estimation engine: floorplan
============================================

1. Outline
==========

The engine is a flat block with 13 SRAM macros placed by data flow. Its
outline was computed by the floorplan stage of release 1.0 from the
synthesized netlist, so that the standard cells (counted with their scan
twins) and the macros cover 52% of the core, with the core 1.6 times as wide
as it is high. The long side runs west to east. Since release 2.0 the
outline is given in rows and sites (447 rows of 5,626 sites), because the
chip and the neighbouring blocks build against it, and the floorplan stage
stops if the memories no longer fit.

The following table gives the macro areas from the kit's views.

=============================== ===== ================= ============
Macro                           Count Size (um)         Area (mm2)
=============================== ===== ================= ============
RM_IHPSG13_2P_256x32_c2_bm_bist 8     702.83 x 136.97   0.770
RM_IHPSG13_2P_256x16_c2_bm_bist 1     419.95 x 136.97   0.058
RM_IHPSG13_1P_64x64_c2_bm_bist  2     784.48 x 64.36    0.101
RM_IHPSG13_1P_256x64_c2_bm_bist 2     784.48 x 118.78   0.186
Total                           13                      1.115
=============================== ===== ================= ============

The netlist of release 1.0 had 1.07 mm2 of standard cells, and 0.18 mm2
more once its flops were swapped for scan flops, which gave the core of
2,700.5 x 1,689.7 um (4.56 mm2, aspect 1.60) at 51.9% starting utilization
(floorplan stage of run r05). The release 2.0 netlist has 1.02 mm2 and
0.19 mm2 of scan growth, for 50.8% on the same core. The die adds a margin
of 10 um on each side. ``make check-floorplan`` holds the starting
utilization within 2 points of 52%.

2. Macros
=========

The window banks form two stacks of four in the middle band, at the west and
east ends. In each stack two facing pairs share a horizontal channel, the
upper bank in R0 and the lower in MX, so that both pin edges face the
channel, and the pairs stand back to back 20 um apart. The channel width is
derived from the live pins of a facing pair (168) and the horizontal tracks
per micron left after the layer adjustments, with a least width of 80 um,
which gives 86 um. Each stack stands 40 um inside the core edge, so every
channel opens at both ends. The registers fed by a memory output are held at
its pins during global placement.

The datapath spine between the stacks holds the window read address, the
alignment shifter, the SAD array and the coarse line buffer. The coarse
memory and the two above-row memories sit on the north edge in R0 with their
pins facing the north band, which holds the decimators, the predictors, the
decision unit and the result formatter. The two current memories sit on the
south edge in MX with their pins facing north, either side of the south pin
window that holds the sequencer and the APB registers. The interpolator and
the sub-sample SAD path are not fenced, and the placer spreads them over the
spine and the south band. In the placement of run r10, 60% of the
interpolator's cells lie in the spine and 39% in the south band.

Every macro has a halo of 5 um in which no cell is placed.

The floorplan stage computes the macro places from the core outline, and
since release 2.0 takes the outline in rows and sites from release 1.4, the
macros stand where they stood in release 1.4. The following table gives each
memory's lower-left corner in die coordinates (DEF orientation), as placed
in base 1.4. ``make check-floorplan`` fails when a placed memory differs from
its row.

.. memory table start

============================ ========= ========= ====== ===============================
Instance                     X (um)    Y (um)    Orient Macro
============================ ========= ========= ====== ===============================
u_decision.u_above_0.u_macro  1121.600  1582.220 N      RM_IHPSG13_1P_256x64_c2_bm_bist
u_decision.u_above_1.u_macro  1926.080  1582.220 N      RM_IHPSG13_1P_256x64_c2_bm_bist
u_window.u_bank_0.u_macro       50.080   449.925 FS     RM_IHPSG13_2P_256x32_c2_bm_bist
u_window.u_bank_1.u_macro       50.080   672.895 N      RM_IHPSG13_2P_256x32_c2_bm_bist
u_window.u_bank_2.u_macro       50.080   829.865 FS     RM_IHPSG13_2P_256x32_c2_bm_bist
u_window.u_bank_3.u_macro       50.080  1052.835 N      RM_IHPSG13_2P_256x32_c2_bm_bist
u_window.u_bank_4.u_macro     1967.730   449.925 FS     RM_IHPSG13_2P_256x32_c2_bm_bist
u_window.u_bank_5.u_macro     1967.730   672.895 N      RM_IHPSG13_2P_256x32_c2_bm_bist
u_window.u_bank_6.u_macro     1967.730   829.865 FS     RM_IHPSG13_2P_256x32_c2_bm_bist
u_window.u_bank_7.u_macro     1967.730  1052.835 N      RM_IHPSG13_2P_256x32_c2_bm_bist
u_window.u_coarse.u_macro      681.650  1564.030 N      RM_IHPSG13_2P_256x16_c2_bm_bist
u_window.u_current_0.u_macro   455.840    11.340 FS     RM_IHPSG13_1P_64x64_c2_bm_bist
u_window.u_current_1.u_macro  1480.320    11.340 FS     RM_IHPSG13_1P_64x64_c2_bm_bist
============================ ========= ========= ====== ===============================

.. memory table end

The following picture gives the standard-cell density of the detailed
placement of run r08 in 20 um bins, from white (empty) to black (full), with
the memories in blue. It is written by ``scripts/density_map.py`` (``make
pictures``). Of the 8,520 bins outside the memories, 207 are over 80% full.

.. image:: density.png
   :width: 548

3. Pins
=======

The following table gives the pin sides by interface.

============================ ======= ============================================
Ports                        Edge    Position
============================ ======= ============================================
ref_valid, ref_data          west    north band, above the west bank stack
cur_valid, cur_data          west    south band, below the west bank stack
res_valid, res_data          east    north band, above the east bank stack
apb_*, clk, rst_n, pclk,     south   240 um window at the centre, between the
presetn, scan_*                      current memories
============================ ======= ============================================

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. Release 1.0 placed them within these windows by the placement's
pull. Since release 2.0 the floorplan stage places every pin where the pin
table of the integration notes (section 2) puts it, as a 0.2 x 0.72 um shape
on the die edge, and stops on a pin that the table lacks.

4. Power grid and layers
========================

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, so
only Metal5 crosses them and every vertical route uses a channel.

The following table gives the global route's usage (guide wires over the
router's adjusted tracks, per 7.2 um gcell) by region in run r10, from
``scripts/route_usage.py`` (``make route-usage``).

=========== ========================== ====================== ===================
Region      Mean usage, Metal2 to 5    95th percentile        Gcells over the
                                                              adjusted capacity
=========== ========================== ====================== ===================
Spine       27, 27, 38, 29%            61, 55, 79, 64%        2
Channels    15, 43, 9, 51%             35, 96, 29, 96%        76
South band  12, 19, 14, 18%            35, 58, 46, 64%        0
North band  14, 21, 17, 21%            40, 63, 58, 68%        0
=========== ========================== ====================== ===================

The bank channels carry the most, on Metal3 and Metal5. The spine's gcells
at 90% or more lie mostly in a 60 um strip at the mouths of the east bank
channels. Every edge over the adjusted capacity still has free tracks. The grid
has Metal1 rails, Metal5 horizontal straps that also cross the macros'
Metal4 supply pins, and TopMetal1 vertical straps that are the block's supply
pins. TopMetal2 belongs to the chip and is not used. The static IR drop limit
is 3% per rail.

5. Clocks
=========

``clk`` and ``pclk`` each get a buffered tree within the kit's fanout limit
of 8. The SRAM clock pins are driven from a tap ahead of the register leaves,
so that they see their clock about 0.5 ns early. This gives the hold time
that the macros need on their address and data pins (0.85 to 1.0 ns at the
slow corner) and helps the read capture registers, which take the macro
output in the next cycle.

6. Spare cells
==============

Base 3.0 carries spare cells placed by plan, so that a late change can be
made in metal and vias alone. The edge clamp revision 3.0 is such a change
(revisions and layout ECOs, section 10). The plan is ``flow/spares.txt``,
which the spare placement stage reads, and ``make spare-report`` checks each
layout against it.

6.1 Dry run
-----------

The mix is taken from the change that the spares must carry first: the edge
clamp revision's netlist as a netlist update of a first routed base 3.0
layout without spares, built at the fast grade and recorded, not kept
(``make spare-dry-run``, run r27). The update adds 108 cells, removes 57
buffers and inverters of the row address trees and moves 43 memory address
pins to new nets, much as on base 2.0 (110 added, 38 removed, 43 moved in
run r23). The following table gives its registers by clock and
reset.

============================================= ====== =============== ==========
Register                                      Clock  Reset           Part
============================================= ====== =============== ==========
``u_window.search_edges[3:0]``                clk    none            window
``u_window.coarse_edges[3:0]``                clk    none            window
``u_sequencer.u_frame.mb_edge_clamp``         clk    core            window
``u_sequencer.u_receiver.edge_clamp``         clk    core            APB side
``u_sequencer.u_registers.config_edge_clamp`` pclk   APB             APB side
============================================= ====== =============== ==========

The held CONTROL bit and its clk copies have no load in the base, so
synthesis removes them there, and the change needs flops of both clocks
beside the APB register file. The gates of the update are split by the
places that it gives them and mapped by synthesis onto the spare types.
Since release 2.0 they are mapped for the fewest levels rather than the
least area, because spares stand apart and every level costs a long wire:
on the first revision built on base 2.0 the window part's 16 levels of an
area mapping left its worst path 1.07 ns short, where a mapping for speed
has 9. The following table gives the speed mapping of the window part and
the APB side on the first base 3.0 (run r27), with the window part's on
the first base 2.0 (run r23) beside it.

============ ==================== ==================== ==========
Spare type   Window part, 3.0     Window part, 2.0     APB side
============ ==================== ==================== ==========
AOI21        10                   11
AOI22        14                   17
INV          28                   37                   1
NAND2        20                   19
NAND3        12                   16
NOR2         20                   25
OAI21        13                   7                    4
XNOR2        4                    5
XOR2         1                    2
Total        122                  139                  5
============ ==================== ==================== ==========

The APB side's cells lie up to 50 um further west and north than on base
1.3, at x 1,298 to 1,327 um and y 324 to 699 um, so region b's box is moved
and heightened to hold them.

6.2 Regions and types
---------------------

The spare types are NAND2, NAND3, NOR2, INV, AOI21, OAI21, AOI22, MUX2, XOR2
and XNOR2 at the smallest drive, buffers at two drives, a delay cell, the
design's scan flop and the antenna diode. Region a lies in the spine beside
the window unit's bank address logic (80% of its cells) and beside the
coarse search's row logic below the coarse memory (20%), outside the bank
channels. It holds twice the window part by type as mapped for speed, and
no fewer than release 1.4's plan, with twice its nine flops and 74 buffers
and delay cells for repair. Region b lies beside the APB register file and the command
receiver and holds the APB side's cells and flops with a reserve for a
crossing change of release 1.2's size. Region c is a grid over the rest of
the core, off the memories and the keep-outs and only where placed logic
lies near (a quarter of the mean logic density within 70 um), with at least
1% of the base's cells. Since release 3.0 most buffers in region a and
half of those in region c are of the larger size: on the revisions built
on the first bases 3.0, the row address branches of the clamp ran on
``sg13g2_buf_2`` spares driving up to 211 fF, 0.65 ns a stage (run r27).
The following table gives the planned count by type and region.

===================== ====== ====== ======
Type                  a      b      c
===================== ====== ====== ======
sg13g2_nand2_1        40     6      120
sg13g2_nand3_1        32     2      30
sg13g2_nor2_1         52     6      120
sg13g2_inv_1          74     6      120
sg13g2_a21oi_1        22     4      60
sg13g2_o21ai_1        26     8      60
sg13g2_a22oi_1        34     2      30
sg13g2_mux2_1         4      2      30
sg13g2_xor2_1         4      2      20
sg13g2_xnor2_1        12     2      20
sg13g2_buf_2          20     4      40
sg13g2_buf_4          50     2      40
sg13g2_dlygate4sd3_1  14     4      20
sg13g2_sdfrbpq_1      18     8      30
sg13g2_antennanp      8      4
Total                 410    62     740
===================== ====== ====== ======

The spares go in after global placement (``flow/spare_place.tcl``), on a
grid over each region's boxes, types taken in turn so that every part of a
box holds the whole mix, and are legalized with the rest of the cells. They
are then held while the detailed placement is improved, since their tie
nets would pull them together. Spare gates, diodes and tie cells are kept
from every later repair (``dont_touch``), which the revision's stage lifts.
The 1,212 spares take 13,419 um2 and their 648 tie cells 4,703 um2 (by the
cells' LEF sizes in the final DEF), and utilization of the core, memories
included, is 53.6% after detailed placement against 53.2% on the first
build without them (run r27).

The following picture gives the spares of base 3.0 in run r27, drawn by
``scripts/spare_picture.py`` (``make spare-pictures``): region a in red,
region b in green and region c in blue, with the plan's boxes outlined and
tie cells as smaller marks of their region's colour, over the standard-cell
density in grey and the memories in light blue.

.. image:: spares_base.png
   :width: 600

6.3 Spare flops, ties and antennas
----------------------------------

Spare flops are placed before the clock tree and stitching, with their
clock pins on the clock port's net, so that the tree builder takes them onto
leaves of their own clock like any register and the stitching threads them
into the chains by place. Region a's 18 flops and region c's 30 are on
``clk``, and region b holds four on ``pclk`` and four on ``clk``. The chains
hold 1,808 or 1,809 flops on clk and 143 on pclk. Hold repair may put a
buffer on a scan link into a spare flop; such buffers stay when the
revision is laid out.

A spare gate has its inputs tied low, a diode its pin tied low, a spare flop
its D low and its reset high, and its other pins on the clock, scan enable
and chain. Outputs are open. The 648 tie cells take 2,430 pins, at most six each, within 60 um, so that
every tie can take two more pins of cells that a later change frees. Names say spare and region: ``spare_a_17`` and
``spare_a_tie_3_tielo``.

A metal-only change can add no diode. The router's antenna repair inserts
layer jumpers, which need no cell, and the revision's long new nets were
repaired that way (revisions and layout ECOs, section 10). Regions a and b
also hold 12 antenna diodes for a net that jumpers cannot mend.

6.4 Least free spares
---------------------

The spare report (``scripts/spare_report.py``) fails a layout in which a
region holds fewer free spares than the following minimum, or in which a
spare input floats. A cell that a change frees counts as a spare left. The
revision's minimum for region a leaves a change of the window part's size
(section 6.1) once more, that for region b the crossing reserve, and that
for region c what the row address branches at the bank stacks take.

====== ======= ========
Region Base    Revision
====== ======= ========
a      410     160
b      62      45
c      740     680
====== ======= ========
