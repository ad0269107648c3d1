# ==============================================================================
# vp8_me_eco.toml  Sign-off configuration of the EDGE_CLAMP revision
# ==============================================================================

include = ["signoff/vp8_me.limits.toml", "signoff/vp8_me.common.toml"]
design  = "designs/vp8_me_eco.json"

[vars]
build = "build"                    # another build folder: -D build=FOLDER

[files]
synth = "$build/clamp/synth/vp8_me.v"
def   = "$build/clamp/final/vp8_me.def"
gds   = "$build/clamp/final/vp8_me.gds"

# ------------------------------------------------------------------------------
# Frozen base layout
# ------------------------------------------------------------------------------

# Outline, pins, macros, grid and clock tree stay as routed in the base
# revision. The top straps of the grid are held by layer, since signals share
# Metal1 to Metal5 with the rails and the Metal5 straps.
[frozen]
start  = "$build/final/vp8_me.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
# The buffers and hold cells named below drove the window banks' and the
# coarse memory's row address pins, which the clamp now drives: the layout's
# netlist update takes them out as serving no load (the ECO stage lists them
# in build/clamp/final/changes.rpt).
except = ["u_window.coarse_edges*", "u_window.search_edges*",
          "u_sequencer.u_receiver.edge_clamp*", "u_sequencer.u_frame.mb_edge_clamp*",
          "hold16187", "hold16190", "hold16420", "hold16654", "hold16862", "hold16870",
          "hold17033", "load_slew13387", "load_slew13553", "load_slew13604", "load_slew13606",
          "load_slew13607", "load_slew13665", "rebuffer11698", "rebuffer11699", "rebuffer11700",
          "rebuffer11701", "rebuffer12307", "rebuffer12308", "rebuffer12309", "rebuffer12311",
          "rebuffer12312", "rebuffer12313", "rebuffer12314", "rebuffer12315", "rebuffer12908",
          "rebuffer12909", "rebuffer14894", "rebuffer14895", "rebuffer14896", "rebuffer14948",
          "rebuffer15774", "rebuffer15775", "rebuffer15776", "rebuffer15789", "rebuffer6385",
          "rebuffer6387", "rebuffer6392", "rebuffer6395", "rebuffer6399", "rebuffer6405",
          "rebuffer6406", "rebuffer6408", "rebuffer6413"]
reason = "the clamp limit flops and the clk copies of EDGE_CLAMP, which the base synthesis drops unread, are new sinks on existing clock leaves; the 44 buffers and hold cells listed drove the row address pins that the clamp now drives, and are removed"

# ------------------------------------------------------------------------------
# Targets of the revision
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 300

# ------------------------------------------------------------------------------
# Crossings of the revision
# ------------------------------------------------------------------------------

# Modes, macros, scan, power, the base's crossings and allowed structure:
# vp8_me.common.toml

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.u_registers.config_edge_clamp"]
to     = ["u_sequencer.u_receiver.edge_clamp"]
reason = "held pclk EDGE_CLAMP bit, taken by clk only after the synchronized configuration toggle, as LAMBDA"
