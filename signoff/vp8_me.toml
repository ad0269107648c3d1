# ==============================================================================
# vp8_me.toml  Sign-off of the engine at the standard grade, 137.5 MHz
# ==============================================================================

include = ["signoff/vp8_me.limits.toml", "signoff/vp8_me.modes.toml", "signoff/vp8_me.common.toml",
           "signoff/vp8_me.base.toml"]
design  = "design.json"

# Files and frozen layers: vp8_me.base.toml. Modes: vp8_me.modes.toml.
# Macros, scan, power, crossings and allowed structure: vp8_me.common.toml.

# Power on the workload at the standard grade
[[goal]]
figure = "power_mw"
max    = 73.0
