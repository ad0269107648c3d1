==========================================
r04: clock tree, first routes and timing
==========================================

The clock tree was built with leaf clusters of eight. Before the tree, the
memories' clock pins were disconnected. After it, each memory got a buffer at
its clock pins, fed from the tree net whose arrival lies nearest to 0.5 ns
ahead of the mean arrival at the registers that drive that memory. One
correction pass allowed for the buffer and its wire. Estimated arrivals
(slow corner) were 1.57 ns at the registers, 0.91 to 1.42 ns at the memories.

The first detailed route ended with the following.

::

  [INFO DRT-0199]   Number of violations = 1689.
  Violations left: 578 Cut Short on TopVia1, 567 Short on Metal5, 544 Metal Spacing on Metal5.
  2 at ( 23.05 132.09 ) - ( 24.31 132.35 ): pins or wires hemmed in by obstructions or supply wires

Every marker sat where a Metal5 strap crossed a TopMetal1 strap. The straps
(pitch 50.4 um) lay over rails, so the via stack from a rail to TopMetal1 of
one net passed through the Metal5 strap of the other. Since the straps form
a grid of their own, the grid builder did not see the clash. The straps now
run along the middle of a row at a pitch of 14 rows (52.92 um), and the
second route ended with no violation and no antenna violation.

The routed design was then checked with ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions``.

::

  FAIL  electrical   12 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_window.u_bank_7.u_macro/A_DIN[15] 0.7959 ns (at most 0.5952)
        fail port_buffers: 96 ports meet logic with no buffer or pad between: apb_prdata[0], ...
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  figures: setup_slack_ns=0.6729 hold_slack_ns=0.018177

The following table gives the slack by mode and corner from that run.

====== ======= =========== ==========
Mode   Corner  Setup (ns)  Hold (ns)
====== ======= =========== ==========
func   slow    +0.673      +0.151
func   typ     +3.200      +0.081
func   fast    +3.408      +0.033
shift  slow    +2.516      +0.097
shift  typ     +4.381      +0.053
shift  fast    +5.447      +0.018
====== ======= =========== ==========

The output ports ``res_data`` and ``apb_prdata`` were driven straight from
registers, so each output now gets a buffer at detailed placement. The
slew at bank 7 was met on estimated wires, so repair_design keeps a margin
of 20% of the slew limits, and a last repair on extracted wires follows the
route. The flow's own report after extraction read -0.445 ns of hold at the
above-row memory, which sign-off did not see: the extraction had not been
handed to the timer, which still used placement estimates. The final stage
now reads its SPEF back before reporting.
