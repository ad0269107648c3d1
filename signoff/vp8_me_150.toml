# ==============================================================================
# vp8_me_150.toml  Sign-off of the engine at the fast grade, 150 MHz
# ==============================================================================

include = ["signoff/vp8_me_150.limits.toml", "signoff/vp8_me_150.modes.toml", "signoff/vp8_me.common.toml",
           "signoff/vp8_me.base.toml"]
design  = "design.json"

# Files and frozen layers: vp8_me.base.toml. Modes: vp8_me_150.modes.toml.
# Macros, scan, power, crossings and allowed structure: vp8_me.common.toml.

# Power on the workload at the fast grade
[[goal]]
figure = "power_mw"
max    = 80.0
