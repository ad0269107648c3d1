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

# The port at the root of a clock pin's tree, through buffers, inverters and
# clock gates, and whether a clock gate lies on the way.
proc clock_root {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set input [$inst findITerm CLK]
      set gated 1
    } else {
      error "clock net [$net getName] is driven by $master [$inst getName]"
    }
    set net [$input getNet]
  }
  error "clock tree above [[$iterm getNet] getName] is over 64 cells deep"
}

# The net at the root of a buffer tree, through buffers, delay cells and
# inverters, and the number of inversions on the way.
proc buffer_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list $net $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    } elseif {[regexp {^sg13g2_inv} $master]} {
      incr inversions
    } else {
      return [list $net $inversions]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "buffer tree above [$net getName] is over 64 cells deep"
}

# Every net of the buffer tree below a root net, with its inversions.
proc tree_nets {root} {
  set found [dict create $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set step 0
      } elseif {[regexp {^sg13g2_inv} $master]} {
        set step 1
      } else {
        continue
      }
      set out [[$iterm getInst] findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
      set next [$out getNet]
      if {$next eq "NULL" || [dict exists $found $next]} continue
      dict set found $next [expr {$inversions + $step}]
      lappend queue $next [expr {$inversions + $step}]
    }
  }
  return $found
}

# Moves a pin onto the net of the same buffer tree and polarity that has room
# under the fanout limit and a load of the same pin name nearest to the cell.
# A pin whose tree offers no such net, such as one on its own tie cell or on
# a new net, stays, and fanout repair buffers its net.
proc attach_nearest {iterm} {
  set inst [$iterm getInst]
  set here [$inst getLocation]
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  lassign [buffer_root $net] root parity
  set best ""
  set best_distance Inf
  dict for {candidate inversions} [tree_nets $root] {
    if {($inversions - $parity) % 2} continue
    set loads [sinks_of $candidate]
    set own [expr {$candidate eq $net}]
    if {[llength $loads] - $own >= $::cts_cluster_size} continue
    foreach load $loads {
      if {[$load getInst] eq $inst || [[$load getMTerm] getName] ne $pin} continue
      set d [distance $here [[$load getInst] getLocation]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    return "$pin stays on [$net getName], [llength [sinks_of $net]] loads"
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
  }
  return [format "%s on %s, %.1f um" $pin [$best getName] [expr {$best_distance / 1000.0}]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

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
