# ==============================================================================
# vp8_me_common.sdc  Margins, port budgets and crossings of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Transitions of at most 15% of the mode's core clock period: in the
# functional mode 1.0 ns at the fast grade and 1.09 ns at the standard
# grade, well inside the library's 2.5 ns, so that a weak driver of a long
# net is sized or buffered by repair rather than costing up to 1.6 ns and a
# longer setup time at its register. In the shift mode, at 40 ns, the
# library's limit binds: the scan enable switches only there.
set_max_transition [expr {0.15 * $core_period}] [current_design]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk: west streams and east results
# ------------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set stream_inputs [get_ports {ref_valid ref_data[*] cur_valid cur_data[*]}]
set_input_delay {*}$core_clock -max $stream_input_delay $stream_inputs
set_input_delay {*}$core_clock -min 0.0                 $stream_inputs

set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max $result_output_delay $result_outputs
set_output_delay {*}$core_clock -min 0.0                  $result_outputs

# ------------------------------------------------------------------------------
# pclk: APB slave
# ------------------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max $apb_delay $apb_inputs
set_input_delay {*}$apb_clock -min 0.0        $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max $apb_delay $apb_outputs
set_output_delay {*}$apb_clock -min 0.0        $apb_outputs

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# One functional core period of the grade bounds every crossing, in both
# modes.
set crossing_limit $functional_period

# Configuration is held in pclk registers and taken by clk registers only
# after a toggle has passed a two-flop synchronizer; commands are toggles into
# synchronizers. The bound keeps the held data settled well before the toggle
# is seen, and hold is meaningless between unrelated clocks.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status and the core's reset level return through two-flop synchronizers in
# the pclk domain. The bound keeps each first stage's input path short, and
# there is no hold relation between the clocks.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ------------------------------------------------------------------------------
# Asynchronous reset inputs
# ------------------------------------------------------------------------------

# rst_n and presetn assert asynchronously and are released through
# synchronizers (bypassed under scan_mode), so they have no clock. The bound
# keeps the reset nets' input paths to one core period; removal is not
# checked against an unrelated edge.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
