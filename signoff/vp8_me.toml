# ==============================================================================
# vp8_me.toml  Sign-off configuration of the engine
# ==============================================================================

include = ["signoff/vp8_me.limits.toml", "signoff/vp8_me.common.toml"]
design  = "design.json"

[vars]
build = "build"                    # another build folder: -D build=FOLDER

# Base 1.4: the routed release 1.3 base with the planned spare cells added
[files]
synth = "$build/v1.3/synth/vp8_me.v"
def   = "$build/v1.4/final/vp8_me.def"
gds   = "$build/v1.4/final/vp8_me.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.3 layout
# ------------------------------------------------------------------------------

# Every release 1.3 cell keeps its place, and outline, pins, macros, grid
# and clock tree stay as routed, but for the spare flops on the tree's
# leaves and the new leaf buffers that carry them. The top straps of the
# grid are held by layer.
[frozen]
start  = "$build/v1.3/final/vp8_me.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["spare_*"]
reason = "the spare cells of the plan, their tie cells and the leaf buffers of spare flops are added (the stage lists them in build/v1.4/final/changes.rpt and spare_clocks.rpt); fill gives way where a spare goes"

# ------------------------------------------------------------------------------
# Targets of base 1.4
# ------------------------------------------------------------------------------

# No release 1.3 cell is removed, moved or resized; fill is not counted.
[[goal]]
figure = "base_cells_changed"
value  = "cells_removed + cells_moved + cells_resized"
max    = 0

# Modes, macros, scan, power, crossings and allowed structure: vp8_me.common.toml
