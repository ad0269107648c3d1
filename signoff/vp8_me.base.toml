# ==============================================================================
# vp8_me.base.toml  Files and frozen layers of the base, at both grades
# ==============================================================================

[vars]
build = "build"                    # another build folder: -D build=FOLDER

# Base 2.0: rtl/ through the whole flow, with the planned spare cells
[files]
synth = "$build/synth/vp8_me.v"
def   = "$build/final/vp8_me.def"
gds   = "$build/final/vp8_me.gds"

# ------------------------------------------------------------------------------
# Release 1.4 outline and pins held
# ------------------------------------------------------------------------------

# Base 2.0 is placed and routed anew from its own netlist, so cells, nets
# and the clock tree are new. The outline, ports, pins and pin order that
# the neighbours and the chip build against stay release 1.4's, and so do
# the grid's top straps, which the chip's grid lands on. The memories are
# placed by the same floorplan script on the same outline, which
# make check-floorplan compares with the memory table of the floorplan
# document.
[frozen]
start  = "$build/release_1.4/source/build/v1.4/final/vp8_me.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
