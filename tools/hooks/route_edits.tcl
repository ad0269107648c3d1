# ==============================================================================
# route_edits.tcl  Routes the nets that layout edits changed
# ==============================================================================

# The layout tool's follow_edits places the changed cells and routes the
# changed nets, globally and then in detail, and extracts them for timing.
lassign [split $::signal_layers -] bottom_layer top_layer
set ::edit_result [follow_edits -detailed \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
  -extract_args [list -ext_model_file $::rc_rules]]
puts "route_edits: $::edit_result"
# Global-route overflow of the edits is reported; wires left in violation
# after detailed routing stop the stage.
if {[dict get $::edit_result violations] > 0} {
  error "route_edits: [dict get $::edit_result violations] routing violations after detailed routing"
}
