# ==============================================================================
# revision_eco.tcl  Functional ECO of a revision on a routed layout
# ==============================================================================
#
# The routed base layout takes on the revision's netlist. Outline, pins,
# memories, grid and clock tree stay; cells of the base keep their places,
# and only the new cells, and the nets whose pins change, are placed and
# routed. The steps:
#
#   1. Fill is removed and the router's incremental session opened.
#   2. The layout takes on the target netlist (scripts/eco_netlist.py: the
#      revision's synthesized netlist with the base layout's scan): cells
#      that still serve stay, new cells are placed near their pins.
#   3. Each new register is moved onto the nearest clock leaf of its domain
#      that has room under the fanout limit, and threaded into the scan chain
#      in front of a register of that leaf.
#   4. New cells are legalised with every base cell locked.
#   5. The changed nets are routed, then timing, slew and hold are repaired
#      on extracted wires with base cells locked.
#   6. Fill, checks, hand-off netlist and reports, as for the base.
#
# REVISION_DIR: the revision's build folder (target netlist in layout/).
# START_DIR: folder of the routed layout that the ECO starts from, and
# START_CHAINS: that layout's scan chain listing.

source flow/common.tcl

set revision_dir $env(REVISION_DIR)
set start_dir    $env(START_DIR)
set stage_dir    $revision_dir/final
set reports      $stage_dir
file mkdir $stage_dir

set ::clock_tree_built 1
read_corner_views
read_db $start_dir/$design.odb
read_constraints
source $rc_settings
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Base cells
# ------------------------------------------------------------------------------

remove_fillers

set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A new cell of the update can take the name of a removed one, so a base
# cell must also keep its master and place.
proc set_base_status {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $::base_cells $name]} continue
    lassign [dict get $::base_cells $name] master location
    if {$status eq "PLACED" || ($master eq [[$inst getMaster] getName] && $location eq [$inst getLocation])} {
      $inst setPlacementStatus $status
    }
  }
}

# ------------------------------------------------------------------------------
# Netlist update
# ------------------------------------------------------------------------------

set ::eco_target $revision_dir/layout/target.v
set new_registers {}
set in [open $revision_dir/layout/new_registers.txt]
foreach line [split [read $in] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    lappend new_registers [string range $name [string equal [string index $name 0] \\] end]
  }
}
close $in

run_hook open_edits
run_hook functional_eco

# Cells that constraints name may have been made anew.
read_constraints
source $rc_settings

# ------------------------------------------------------------------------------
# Clock leaves and scan chains of new registers
# ------------------------------------------------------------------------------

source flow/eco_trace.tcl

# Chain listing of the base: chain, position and name of each register
set chain_of {}
set chains {}
set in [open $env(START_CHAINS)]
foreach line [split [read $in] \n] {
  if {[string trim $line] eq ""} continue
  lassign [split [string trim $line]] chain position name
  dict lappend chains $chain $name
  dict set chain_of $name $chain
}
close $in

# Clock leaves: nets that drive register clock pins with no clock gate above
# them, with their root port
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {![dict exists $leaves [$net getName]]} {
    lassign [clock_root $clock] root gated
    if {!$gated} {
      dict set leaves [$net getName] $root
    }
  }
}

set limit $cts_cluster_size
set threaded {}
set changes [open $stage_dir/new_registers.rpt w]
foreach name $new_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new register $name is not in the layout after the netlist update"
  }
  set name [$inst getName]
  set clock [$inst findITerm CLK]
  set domain [lindex [clock_root $clock] 0]
  set here [$inst getLocation]

  # Nearest leaf of the same root with room, and a base register on it that
  # is not yet the successor of a new register
  set best ""
  set best_distance Inf
  dict for {leaf root} $leaves {
    if {$root ne $domain} continue
    set net [$block findNet $leaf]
    set sinks [sinks_of $net]
    set own [expr {[$clock getNet] eq $net}]
    if {[llength $sinks] - $own >= $limit} continue
    foreach sink $sinks {
      set other [$sink getInst]
      set other_name [$other getName]
      if {![dict exists $chain_of $other_name] || $other_name in $threaded} continue
      set d [distance $here [$other getLocation]]
      if {$d < $best_distance} {
        set best_distance $d
        set best [list $net $other]
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf of $domain with room and a chained register for $name"
  }
  lassign $best leaf successor
  lappend threaded [$successor getName]

  # Clock: onto the chosen leaf
  $clock disconnect
  $clock connect $leaf

  # Scan: in front of the successor, which now shifts from the new register
  set successor_in [$successor findITerm SCD]
  set chain_net [$successor_in getNet]
  set own_in [$inst findITerm SCD]
  $own_in disconnect
  $own_in connect $chain_net
  $successor_in disconnect
  $successor_in connect [[$inst findITerm Q] getNet]

  # Place: beside the successor on the clock leaf, so that the clock wire
  # stays short and the data wires, which have slack, take the distance
  $inst setLocation {*}[$successor getLocation]

  # Scan enable and reset: the nearest net of the same tree with room
  set others {}
  foreach pin {SCE RESET_B} {
    lappend others [attach_nearest [$inst findITerm $pin]]
  }

  set chain [dict get $chain_of [$successor getName]]
  set members [dict get $chains $chain]
  set at [lsearch -exact $members [$successor getName]]
  dict set chains $chain [linsert $members $at $name]
  dict set chain_of $name $chain
  puts $changes [format "%-48s %-6s leaf %-24s chain %d before %s, %.1f um from its first place; %s" $name \
    $domain [$leaf getName] $chain [$successor getName] [expr {$best_distance / 1000.0}] [join $others "; "]]
}
close $changes

# Registers that the netlist update removed leave their chains.
set listing [open $stage_dir/chains.txt w]
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    if {[$block findInst $name] eq "NULL"} continue
    puts $listing "$chain $position $name"
    incr position
  }
}
close $listing

# ------------------------------------------------------------------------------
# Legal places for new cells
# ------------------------------------------------------------------------------

set_base_status LOCKED
detailed_placement
set_base_status PLACED
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing and repair of the changed nets
# ------------------------------------------------------------------------------

run_hook route_edits

set_base_status LOCKED
run_hook eco_repair
set_base_status PLACED

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt

# Cells added, removed, moved or resized against the base
set added 0
set moved 0
set kept {}
set report [open $reports/changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} continue
  if {![dict exists $base_cells $name]} {
    puts $report "added   $name $master"
    incr added
    continue
  }
  dict set kept $name 1
  lassign [dict get $base_cells $name] base_master base_location
  if {$base_master ne $master || $base_location ne [$inst getLocation]} {
    puts $report "changed $name $base_master -> $master, $base_location -> [$inst getLocation]"
    incr moved
  }
}
set removed 0
dict for {name record} $base_cells {
  if {[string match sg13g2_fill* [lindex $record 0]]} continue
  if {![dict exists $kept $name]} {
    puts $report "removed $name [lindex $record 0]"
    incr removed
  }
}
close $report
puts "revision_eco: $added cells added, $removed removed, $moved moved or resized"

# ------------------------------------------------------------------------------
# Views and timing on extracted wires
# ------------------------------------------------------------------------------

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fill_cells] $stage_dir/$design.v
write_sdc $stage_dir/$design.sdc

extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_memory_clocks $reports/memory_clocks.rpt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $reports/hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow > $reports/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
