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

# Timing-driven placement buffers nets too; the synchronizer links stay
# bare from here on (common.tcl, protect_from_repair).
protect_from_repair links
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

foreach register $held {
  $register setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Constant inputs tied beside their cells
# ------------------------------------------------------------------------------

# Synthesis ties constant inputs, such as the reset pins of flops without a
# reset, through shared tie cells, and timing-driven placement buffers such
# nets across the core. The timer reads no slew on a constant net, so repair
# never mends them, while sign-off times their slew against the bound of
# the constraints. Each constant input of a placed cell is therefore tied
# again, by a tie cell of its value beside it: pins are grouped in squares of
# half the widest tie spread, up to the library's fanout limit a cell. The
# memories' tie nets (floorplan stage) are kept, and the old tie trees go.
set tie_cells [dict create 0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}]
set square [dbu [expr {$tie_span / 2.0}]]
set buckets [dict create]
set constant_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_tie* $master]
      || [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set value [constant_of $net]
    if {$value eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend buckets [list $value [expr {$x / $square}] [expr {$y / $square}]] $iterm
    incr constant_pins
  }
}
set new_ties 0
dict for {key iterms} $buckets {
  lassign $key value
  lassign [dict get $tie_cells $value] tie_master tie_port
  for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
    set group [lrange $iterms $first [expr {$first + $tie_fanout - 1}]]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] "constant${value}_tie_$new_ties"]
    set net [odb::dbNet_create $block "constant${value}_$new_ties"]
    [$tie findITerm $tie_port] connect $net
    set sx 0
    set sy 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    $tie setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr new_ties
  }
}
# The old trees' buffers and inverters that now drive nothing go first,
# then their tie cells.
set removed [sweep_idle_buffers]
set old_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr old_ties
}
puts "Placement: $constant_pins constant inputs on $new_ties tie cells, $old_ties old tie cells and $removed buffers removed"

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage global_place
