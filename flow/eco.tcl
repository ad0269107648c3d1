# ==============================================================================
# eco.tcl  Last repairs on the routed database
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage route both

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/eco
file mkdir $reports

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Hold at the memories and slew at their pins move once the wires are
# extracted; the layout tool's routed repair extracts, repairs, reroutes the
# changed nets and checks each round.
# Test ports that the functional constraints hold at 0 by case analysis;
# the routed repair lifts it for one pass on their slew.
set ::test_ports {scan_en scan_mode}
run_hook routed_repair

check_placement -verbose
check_antennas -report_file $reports/antenna.rpt
check_supplies

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage eco
