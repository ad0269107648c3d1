==============================================
Warta-ME motion estimation engine: integration
==============================================

1. Deliverables
===============

``vp8_me`` is delivered as a hardened, flat block in two revisions from the
same outline, pins and macro placement: the base and the edge clamp
revision. Both are built from this repository with the installed tools, and
no view is committed. The following table lists the hand-off views and the
target that writes each.

=================== =================================== ===================================
View                Base                                Edge clamp revision
=================== =================================== ===================================
GDS                 build/final/vp8_me.gds              build/clamp/final/vp8_me.gds
LEF abstract        build/views/vp8_me.lef              build/clamp/views/vp8_me.lef
Liberty, slow       build/views/vp8_me_slow.lib         build/clamp/views/vp8_me_slow.lib
Liberty, typical    build/views/vp8_me_typ.lib          build/clamp/views/vp8_me_typ.lib
Liberty, fast       build/views/vp8_me_fast.lib         build/clamp/views/vp8_me_fast.lib
Netlist             build/final/vp8_me.v                build/clamp/final/vp8_me.v
SPEF                build/final/vp8_me.spef             build/clamp/final/vp8_me.spef
SDC                 build/final/vp8_me.sdc              build/clamp/final/vp8_me.sdc
Make target         make final                          make eco-layout
=================== =================================== ===================================

The corners are the kit's: slow at 1.08 V and 125 C, typical at 1.20 V and
25 C, fast at 1.32 V and -40 C (the memories' fast view is at -55 C).

2. Outline and pins
===================

The die is 2,720.5 x 1,709.7 um, with the core 10 um inside each edge. Pin
sides, layers and positions are given in the floorplan document
(*Warta-ME motion estimation engine: floorplan*, section 3). Signals use
Metal1 to Metal5, and the block's supply pins are its TopMetal1 straps (VDD
and VSS, vertical, 2.2 um wide at a pitch of 75.6 um). TopMetal2 belongs to
the chip. The static drop was judged with each TopMetal1 strap fed at a
sixth, a half and five sixths of the block's height, where chip-level
TopMetal2 straps are taken to cross it. Another feed pattern needs the drop
checked again.

3. Timing views
===============

Each corner's Liberty view is written in a session with only that corner's
libraries loaded, from the routed layout and its extracted parasitics, under
the functional constraints with their driving cells taken out. The chip's
own drivers and loads then apply at the ports. The layout tool leaves out
path exceptions with ``-through`` or ``-to`` when it writes a view, so the
views may be tighter than the block's own sign-off on those paths.

Sign-off of the block assumed the port budgets of the specification (inputs
of the reference and current streams 2.9 ns, results 3.3 ns, APB and test
ports 10 ns), a ``sg13g2_buf_2`` driver and 15 fF on every port, and a
clock uncertainty of 0.05 ns for hold and 0.22 ns for setup. The latency of
``clk`` from its pin to the registers is 1.60 ns at the slow corner and
0.72 ns at the fast corner (mean, run r08).

4. Clocks, resets and test
==========================

``clk`` (137.5 MHz) and ``pclk`` (APB, 50 MHz) are asynchronous to each
other. ``rst_n`` and ``presetn`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain; each must be held low
for at least 160 ns. The interface document gives the rules at the ports
(*Warta-ME motion estimation engine: interface*).

The block has eight scan chains, seven on ``clk`` and one on ``pclk``,
from ``scan_in[k]`` to ``scan_out[k]``. ``scan_mode`` selects the reset
bypass and the clock gates' test enable and must be held low in functional
use; ``scan_en`` selects shift. The following table gives the chain lengths.

=============== ===================== =======================
Chain           Base                  Edge clamp revision
=============== ===================== =======================
0 to 6 (clk)    1,798 to 1,799 flops  1,798 to 1,803 flops
7 (pclk)        136 flops             136 flops
=============== ===================== =======================

Shift was signed off at 25 MHz on both clocks (mode ``shift``).
