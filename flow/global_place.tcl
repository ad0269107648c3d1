# ==============================================================================
# global_place.tcl  Timing-driven global placement
# ==============================================================================

source flow/common.tcl

load_stage grid

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage global_place
