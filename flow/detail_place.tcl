# ==============================================================================
# detail_place.tcl  Legal placement, timing and congestion
# ==============================================================================

source flow/common.tcl

load_stage scan_chains

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every port gets a buffer of its own, placed at the pin, so that neither
# side of the boundary drives logic on the other directly.
buffer_ports

detailed_placement

# Spares are held while placement is improved, since their only nets are
# the tie nets, which would pull them out of their regions and together.
set spares [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set inst
}]
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
improve_placement
foreach inst $spares {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies
check_constrained

set reports $build_dir/place
file mkdir $reports

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage place

# ------------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------------

# A trial global route of the placed cells, for its congestion map only; the
# database above is saved without it.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
