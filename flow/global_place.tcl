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

# ------------------------------------------------------------------------------
# Registers at the memory outputs
# ------------------------------------------------------------------------------

# A memory output that feeds one register alone gets that register right at
# its pin, off the keep-out, and held there while the rest is placed: the
# memory's clock-to-output leaves little of the period, and its outputs
# drive no long wire.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap other [[$iterm getNet] getITerms] {
      if {$other eq $iterm} continue
      set other
    }]
    if {[llength $loads] != 1} continue
    set register [[lindex $loads 0] getInst]
    if {![[$register getMaster] isSequential] || [$register getPlacementStatus] eq "FIRM"} continue

    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}]
    if {[$pin yMin] < $middle} {
      set y [expr {[$outline yMin] - [dbu $macro_halo] - [[$register getMaster] getHeight]}]
    } else {
      set y [expr {[$outline yMax] + [dbu $macro_halo]}]
    }
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend held $register
  }
}
puts "Placement: [llength $held] registers held at memory outputs"

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

foreach register $held {
  $register setPlacementStatus PLACED
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage global_place
