# ==============================================================================
# global_route.tcl  Global routing, repair on routed wires and antennas
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage cts both

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build_dir/global_route
file mkdir $reports

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Without -allow_congestion the stage stops on overflow of the real
# capacity. Edges over the adjusted capacity that still have free tracks are
# listed in congestion.rpt and routed on.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ------------------------------------------------------------------------------
# Repair on routed wires
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes go in before detailed routing, so that it routes them too.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $reports/hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow > $reports/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage global_route
write_guides $reports/$design.guide
