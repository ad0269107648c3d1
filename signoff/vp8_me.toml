# ==============================================================================
# vp8_me.toml  Sign-off configuration of the engine
# ==============================================================================

include = ["signoff/vp8_me.limits.toml", "signoff/vp8_me.common.toml"]
design  = "design.json"

[vars]
build = "build"                    # another build folder: -D build=FOLDER

[files]
synth = "$build/synth/vp8_me.v"
def   = "$build/final/vp8_me.def"
gds   = "$build/final/vp8_me.gds"

# Modes, macros, scan, power, crossings and allowed structure: vp8_me.common.toml
