# ==============================================================================
# eco_repair.tcl  Timing repair of a layout ECO on extracted wires
# ==============================================================================

# As routed_repair.tcl, but hold ends that meet the margin get no padding.
lassign [split $::signal_layers -] bottom_layer top_layer
repair_routed_timing \
  -setup_margin $::setup_margin \
  -hold_margin  $::eco_hold_margin \
  -hold_args    {-hold_missed_only} \
  -design_args  [list -slew_margin $::slew_margin] \
  -extract_args [list -ext_model_file $::rc_rules] \
  -repair_args  {-skip_pin_swap} \
  -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
