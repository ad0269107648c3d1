# ==============================================================================
# vp8_me_150_eco.toml  Sign-off of the edge clamp revision at the fast grade
# ==============================================================================

include = ["signoff/vp8_me_150.limits.toml", "signoff/vp8_me_150.modes.toml", "signoff/vp8_me.common.toml",
           "signoff/vp8_me_eco.revision.toml"]
design  = "designs/vp8_me_eco.json"

# Files and frozen layers: vp8_me_eco.revision.toml. Modes: vp8_me_150.modes.toml.
# Macros, scan, power, crossings and allowed structure: vp8_me.common.toml.

# Power on the workload at the fast grade
[[goal]]
figure = "power_mw"
max    = 80.0
