# ==============================================================================
# vp8_me.toml  Sign-off configuration of the engine
# ==============================================================================

include = "signoff/vp8_me.limits.toml"
design  = "design.json"

[vars]
build = "build"                    # another build folder: -D build=FOLDER

[files]
synth = "$build/synth/vp8_me.v"
def   = "$build/final/vp8_me.def"
gds   = "$build/final/vp8_me.gds"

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
