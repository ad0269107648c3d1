# ==============================================================================
# vp8_me_eco.toml  Sign-off configuration of the EDGE_CLAMP revision
# ==============================================================================

include = "signoff/vp8_me.limits.toml"
design  = "designs/vp8_me_eco.json"

[vars]
build = "build"                    # another build folder: -D build=FOLDER

[files]
synth = "$build/eco/synth/vp8_me.v"
def   = "$build/eco_final/vp8_me.def"
gds   = "$build/eco_final/vp8_me.gds"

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
except = ["u_window.coarse_edges*", "u_window.search_edges*",
          "u_sequencer.u_receiver.edge_clamp*", "u_sequencer.u_frame.mb_edge_clamp*"]
reason = "the clamp limit flops and the clk copies of EDGE_CLAMP, which the base synthesis drops unread, are new sinks on existing clock leaves"

# ------------------------------------------------------------------------------
# Targets of the revision
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 300

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vp8_me_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vp8_me_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
