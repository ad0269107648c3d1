# ==============================================================================
# vp8_me.toml  Sign-off configuration of the engine
# ==============================================================================

include = ["signoff/vp8_me.limits.toml", "signoff/vp8_me.common.toml"]
design  = "design.json"

[vars]
build = "build"                    # another build folder: -D build=FOLDER

# Release 1.2, laid out as a functional ECO on the routed release 1.1 layout
[files]
synth = "$build/v1.2/synth/vp8_me.v"
def   = "$build/v1.2/final/vp8_me.def"
gds   = "$build/v1.2/final/vp8_me.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------------------

# Outline, pins, macros, grid and clock tree stay as routed in release 1.1.
# The top straps of the grid are held by layer, since signals share Metal1 to
# Metal5 with the rails and the Metal5 straps.
[frozen]
start  = "$build/final/vp8_me.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_sequencer.u_registers.hold_reset*", "u_sequencer.u_registers.config_pending*",
          "u_sequencer.u_registers.config_edge_clamp*", "u_sequencer._1695_", "u_sequencer._1194_",
          "u_sequencer._1358_", "u_sequencer._1359_", "u_sequencer._1360_", "u_sequencer._1361_",
          "u_sequencer._1362_", "u_sequencer._1363_", "u_sequencer._1364_", "u_sequencer._1365_",
          "u_sequencer._1366_", "u_sequencer._1367_", "u_sequencer._1368_", "u_sequencer._1369_",
          "u_sequencer._1750_", "u_sequencer._1788_", "u_sequencer._1789_", "rebuffer8234", "rebuffer8235"]
reason = "the four new pclk registers of the held configuration reset and the transfer request are new sinks on existing pclk leaves, and config_edge_clamp, unread in the base since the registers are no longer compared with it, is removed; the other cells listed are the gates and buffers of the old transfer condition that the netlist update removes, and one whose name synthesis gave to the new reset multiplexer (the ECO stage lists them in build/v1.2/final/changes.rpt)"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 150

# Modes, macros, scan, power, crossings and allowed structure: vp8_me.common.toml
