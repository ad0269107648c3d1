==============================
r05: first whole sign-off run
==============================

The routed design of r04, with the Metal5 straps in the middle of the rows,
output port buffers, a slew margin of 20% and the routed repair, was taken
to GDS and signed off whole with ``signoff run signoff/vp8_me.toml -j 8``.
The layout is shown in ``r05_final_layout.png``. Detailed routing took about
two minutes on 8 threads and left no violation, and the flow from the
floorplan to the GDS took about five minutes.

The failing items of the run were the following.

::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[16], ...
  FAIL  crossings    7 of 8 items passed
          fail reset/rst_n: presetn to u_sequencer.u_registers.apb_prdata[0]: stage 1 of 2
          (u_sequencer.u_registers.apb_prdata[0]) must feed one flip-flop of its own clock and nothing else
  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 10 ports meet logic with no buffer or pad between: presetn, rst_n, scan_in[0], ...

The record check stopped because runs/signoff.csv has no row yet (a run
with ``--record`` writes it). Every other check passed: lock, design, size,
bench, equiv, rtl, gatesim, coverage, mutants, parasitics, slack, corners,
clocks, sdc, constrained, exceptions, grid, antenna, placement, power, ir,
macros, routing, lvs, drc (main and extra rules, 0 markers) and goals. The
run took 86 minutes, most of it in the extra DRC rules, which run on one
core each.

The following table gives the main figures of the run.

============================ ==================
Figure                       Value
============================ ==================
Setup slack, func slow       +0.933 ns
Hold slack, func slow / fast +0.122 / +0.047 ns
Hold slack, shift fast       +0.001 ns
Clock skew                   0.268 ns
Utilization                  54.4%
Router and DRC markers       0 and 0
Power                        104.3 mW
Static IR drop               0.37% (4.4 mV)
Cells after synthesis        60,094
Cycles per macroblock        1,066.6
Latency                      1,200 cycles
============================ ==================

The IR drop rests on feed points at three heights of each TopMetal1 strap,
which stand for the chip's TopMetal2 straps and are an assumption until the
chip grid exists.

The unread inputs are the upper half of ``apb_pwdata``, which no register
field uses. They are now listed under ``[[allow]]``. The input ports
``rst_n``, ``presetn`` and ``scan_in`` drove logic directly, so detailed
placement now buffers inputs as well as outputs. The reset crossing fails
because the functional constraints bound ``scan_mode`` by a maximum delay
instead of holding it low by case analysis, so the reset bypass multiplexer
carries the raw resets to every register in the crossings search. That is
left to the constraints.

A layout built afterwards with the same scripts (input buffers included) was
checked with ``--only electrical,slack,structure``. All three passed. The
following table gives its slack.

====== ======= =========== ==========
Mode   Corner  Setup (ns)  Hold (ns)
====== ======= =========== ==========
func   slow    +0.801      +0.243
func   typ     +3.107      +0.161
func   fast    +3.355      +0.080
shift  slow    +2.738      +0.204
shift  typ     +4.494      +0.105
shift  fast    +5.503      +0.043
====== ======= =========== ==========

The following table gives the clock arrival at each memory and its lead over
the registers that drive it, from the flow's extraction of the r05 layout.
The registers of clk arrive at 1.643 ns (slow) and 0.747 ns (fast) on
average. The worst hold slack into a memory input was +0.07 ns (slow) and
+0.05 ns (fast) in the same reading.

============================= ========= ========= ========= =========
Memory                        Slow (ns) Lead (ns) Fast (ns) Lead (ns)
============================= ========= ========= ========= =========
u_decision.u_above_0          1.261     0.441     0.591     0.193
u_decision.u_above_1          1.197     0.505     0.572     0.212
u_window.u_bank_0             1.123     0.643     0.560     0.247
u_window.u_bank_1             1.123     0.635     0.561     0.240
u_window.u_bank_2             1.280     0.487     0.595     0.213
u_window.u_bank_3             1.284     0.479     0.599     0.204
u_window.u_bank_4             1.001     0.766     0.476     0.332
u_window.u_bank_5             1.199     0.563     0.558     0.244
u_window.u_bank_6             1.394     0.372     0.633     0.174
u_window.u_bank_7             1.202     0.557     0.562     0.239
u_window.u_coarse             1.296     0.429     0.585     0.183
u_window.u_current_0          1.254     0.433     0.602     0.195
u_window.u_current_1          1.173     0.512     0.544     0.249
============================= ========= ========= ========= =========

The single-port memories' outputs carry a Liberty capacitance limit of
6.4e-14, which no load meets. The flow's repair reports these 250 pins, and
sign-off's electrical check did not count them.
