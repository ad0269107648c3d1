# ==============================================================================
# functional_eco.tcl  The layout takes on a revision's netlist
# ==============================================================================

# The layout tool's update_netlist gives registers, memories and ports the
# signals of the target netlist in ::eco_target. Cells that still serve stay;
# new cells get a place near their pins, not yet a legal one.
set changed_nets [update_netlist $::eco_target]
puts "functional_eco: $changed_nets nets with other pins"
