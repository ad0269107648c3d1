# ==============================================================================
# routed_repair.tcl  Timing and limit repair on extracted wires
# ==============================================================================

# The layout tool's repair_timing works on estimated wires, so the routed
# database is repaired by its own extract-repair-route loop, which takes back
# a round that loses slack or breaks a rule.
lassign [split $::signal_layers -] bottom_layer top_layer
repair_routed_timing \
  -setup_margin $::setup_margin \
  -hold_margin  $::eco_hold_margin \
  -extract_args [list -ext_model_file $::rc_rules] \
  -repair_args  {-skip_pin_swap} \
  -design_args  [list -slew_margin $::slew_margin] \
  -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
