# ==============================================================================
# vp8_me_func.sdc  Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The grade's core period, ns, is the one variable CORE_PERIOD: 7.272 for
# the standard grade (137.5 MHz) and 6.666 for the fast grade (150 MHz).
# Each grade's sign-off modes and the layout flow set it; every bound that
# follows the period is derived from it here and in vp8_me_common.sdc.
if {![info exists ::CORE_PERIOD]} {
  error "vp8_me_func.sdc: CORE_PERIOD gives no grade period"
}
set functional_period $::CORE_PERIOD
set core_period $functional_period
set apb_period  20.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

# ------------------------------------------------------------------------------
# Test inputs held in functional use
# ------------------------------------------------------------------------------

# Scan shift is off in functional use (the interface holds scan_en low), so
# the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------------------

set stream_input_delay  2.9
set result_output_delay 3.3
set apb_delay           10.0

source [file join [file dirname [info script]] vp8_me_common.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains are idle in functional use: scan_in and scan_out only see the
# chain ends toggle with functional data, which the test logic outside does
# not sample. Their functional paths are bounded to one core period so that
# they stay short, and the shift mode times them against the scan clocks.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $crossing_limit -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# scan_mode is held low in functional use (interface section 2). Case
# analysis keeps the reset synchronizers in the path and the clock gates'
# test enables off, so the raw resets reach only their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
