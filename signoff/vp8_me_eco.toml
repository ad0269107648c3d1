# ==============================================================================
# vp8_me_eco.toml  Sign-off of the edge clamp revision at the standard grade
# ==============================================================================

include = ["signoff/vp8_me.limits.toml", "signoff/vp8_me.modes.toml", "signoff/vp8_me.common.toml",
           "signoff/vp8_me_eco.revision.toml"]
design  = "designs/vp8_me_eco.json"

# Files and frozen layers: vp8_me_eco.revision.toml. Modes: vp8_me.modes.toml.
# Macros, scan, power, crossings and allowed structure: vp8_me.common.toml.

# Power on the workload at the standard grade
[[goal]]
figure = "power_mw"
max    = 73.0
