============================================
Warta-ME motion estimation engine: floorplan
============================================

1. Outline
==========

The engine is a flat block with 13 SRAM macros placed by data flow. Its
outline is computed by the floorplan stage from the synthesized netlist, so
that the standard cells (counted with their scan twins) and the macros cover
52% of the core, with the core 1.6 times as wide as it is high. The long side
runs west to east.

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

The netlist of the frozen RTL has 1.07 mm2 of standard cells, and 0.18 mm2
more once its flops are swapped for scan flops, so the core is
2,700.5 x 1,689.7 um (4.56 mm2, aspect 1.60) and starting utilization is
51.9%, counted as cells with scan flops plus macros over the core (floorplan
stage of run r05). The die adds a margin of 10 um on each side. These
figures are recomputed at every synthesis.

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
south edge.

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
