# ==============================================================================
# vp8_me_150.modes.toml  Modes of the fast grade, 150 MHz
# ==============================================================================

# Both modes read the same constraints at every grade; CORE_PERIOD gives the
# grade's core period, from which the constraints derive every bound that
# follows the period.

[[mode]]
name = "func"
sdc  = ["constraints/vp8_me_func.sdc"]
vars = { CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc  = ["constraints/vp8_me_shift.sdc"]
vars = { CORE_PERIOD = "6.666" }

# The workload's bench run at the grade's core period, as the power check
# times it
[power]
workload = "test=workload +period_ns=6.666"
