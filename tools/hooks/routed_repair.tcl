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

# The timer reads no slew on nets that case analysis holds constant, so the
# loop above leaves them, while sign-off times their slew: a long scan_mode
# branch to four clock gates' test enables was seen at 2.54 ns against a
# limit of 2.51, and at 1.64 ns against the constraints' 1.0 ns, which the
# -case_ports pass alone left. A last pass lifts the case analysis on the
# test ports that the stage names (::test_ports, held at 0 by the functional
# constraints), repairs their slew, sets it again, and routes the nets that
# it changes.
follow_edits
unset_case_analysis [get_ports $::test_ports]
repair_design -slew_margin $::slew_margin -case_ports
set_case_analysis 0 [get_ports $::test_ports]
set result [follow_edits -detailed \
  -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
  -extract_args [list -ext_model_file $::rc_rules]]
puts "constant nets: $result"
if {[dict get $result violations] > 0} {
  error "[dict get $result violations] routing violations after the slew pass on constant nets"
}
