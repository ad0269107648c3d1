# ==============================================================================
# vp8_me_eco.toml  Sign-off configuration of the EDGE_CLAMP revision
# ==============================================================================

include = ["signoff/vp8_me.limits.toml", "signoff/vp8_me.common.toml"]
design  = "designs/vp8_me_eco.json"

[vars]
build = "build"                    # another build folder: -D build=FOLDER

# Release 1.3, laid out as a functional ECO on the revision's routed release
# 1.2 layout
[files]
synth = "$build/clamp/v1.3/synth/vp8_me.v"
def   = "$build/clamp/v1.3/final/vp8_me.def"
gds   = "$build/clamp/v1.3/final/vp8_me.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.2 layout
# ------------------------------------------------------------------------------

# Outline, pins, macros, grid and clock tree stay as routed in the revision's
# release 1.2 layout. The top straps of the grid are held by layer, since
# signals share Metal1 to Metal5 with the rails and the Metal5 straps.
[frozen]
start  = "$build/clamp/v1.2/final/vp8_me.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_sequencer._1371_"]
reason = "a gate of the old transfer logic that the netlist update removes (the ECO stage lists it in build/clamp/v1.3/final/changes.rpt); the release adds no register"

# ------------------------------------------------------------------------------
# Targets of the revision
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 50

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
