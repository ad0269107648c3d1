# ==============================================================================
# vp8_me_shift.sdc  Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks shift at 25 MHz. The grade's functional core period
# (CORE_PERIOD, as in vp8_me_func.sdc) still bounds the crossings.
if {![info exists ::CORE_PERIOD]} {
  error "vp8_me_shift.sdc: CORE_PERIOD gives no grade period"
}
set functional_period $::CORE_PERIOD
set core_period 40.0
set apb_period  40.0

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

# ------------------------------------------------------------------------------
# Test inputs held while shifting
# ------------------------------------------------------------------------------

# Shift mode holds scan_en and scan_mode high: the flops shift, the clock
# gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------------------

set stream_input_delay  10.0
set result_output_delay 10.0
set apb_delay           10.0

source [file join [file dirname [info script]] vp8_me_common.sdc]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

set_input_delay  {*}$core_clock -max 10.0 [get_ports $core_chains]
set_input_delay  {*}$core_clock -min 0.0  [get_ports $core_chains]
set_output_delay {*}$core_clock -max 10.0 [get_ports $core_chain_outputs]
set_output_delay {*}$core_clock -min 0.0  [get_ports $core_chain_outputs]

set_input_delay  {*}$apb_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_clock -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0  [get_ports {scan_out[7]}]
