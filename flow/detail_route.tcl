# ==============================================================================
# detail_route.tcl  Detailed routing and antenna check
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage global_route both

set_routing_layers -signal $signal_layers
set reports $build_dir/route
file mkdir $reports

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# A net left over its ratio gets a diode and the changed nets are routed
# again, once.
if {[check_antennas -report_file $reports/antenna.rpt]} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  check_antennas -report_file $reports/antenna.rpt
}

save_stage route
