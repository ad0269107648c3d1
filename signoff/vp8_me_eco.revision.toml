# ==============================================================================
# vp8_me_eco.revision.toml  Files, frozen base and crossings of the edge clamp
#                           revision, at both grades
# ==============================================================================

[vars]
build = "build"                    # another build folder: -D build=FOLDER

# Revision 2.0: the revision's netlist carried out on the spare cells of
# base 2.0, in metal and vias only
[files]
synth = "$build/clamp/synth/vp8_me.v"
def   = "$build/clamp/final/vp8_me.def"
gds   = "$build/clamp/final/vp8_me.gds"

# ------------------------------------------------------------------------------
# Frozen base 2.0 layout
# ------------------------------------------------------------------------------

# Every cell of base 2.0, fill included, stays in its place, and so do the
# outline, pins, macros and clock tree: the revision shares every base layer
# with base 2.0. The top straps of the grid are held by layer.
[frozen]
start  = "$build/final/vp8_me.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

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
