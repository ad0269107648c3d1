# ==============================================================================
# spare_base.tcl  Planned spare cells added to a routed layout
# ==============================================================================

# The spares of SPARE_PLAN go into the routed layout of START_DIR without
# moving any of its cells. Gates have their inputs tied low; spare flops
# have D tied low and the reset tied high, sit on an ungated leaf of their
# clock and join a scan chain. Outputs stay open.

source flow/common.tcl
source flow/eco_trace.tcl

set start_dir $env(START_DIR)
set stage_dir $env(STAGE_DIR)
set reports   $stage_dir
file mkdir $stage_dir

set ::clock_tree_built 1
read_corner_views
read_db $start_dir/$design.odb
read_constraints
source $rc_settings
set db    [ord::get_db]
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set areas  {}
set plan   {}
set clocks {}
set in [open $env(SPARE_PLAN)]
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    area  { dict lappend areas [lindex $words 1] [lrange $words 2 6] }
    cell  { dict lappend plan [lindex $words 1] [lindex $words 2] [lindex $words 3] }
    clock { dict lappend clocks [lindex $words 1] [lindex $words 2] [lindex $words 3] }
    region - free {}
    default { error "unknown record in $env(SPARE_PLAN): $line" }
  }
}
close $in

# ------------------------------------------------------------------------------
# Base cells
# ------------------------------------------------------------------------------

set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc set_base_status {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus $status
    }
  }
}

remove_fillers
run_hook open_edits

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

# Places are spread on a grid over each box, off the memories and their
# halos; legalisation then moves each spare into the nearest free sites.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [dbu [expr {$macro_halo + 10.0}]]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc free_site {x y skip} {
  foreach box [concat $::blocked $skip] {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  return [inside $x $y $::core_box]
}

# At least COUNT points on a square grid over BOX that lie off the
# memories and off the boxes in SKIP, evenly taken
proc grid_points {box count skip} {
  lassign $box x0 y0 x1 y1
  set step [expr {sqrt(double($x1 - $x0) * ($y1 - $y0) / $count)}]
  while {1} {
    set points {}
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
        if {[free_site $x $y $skip]} {
          lappend points [list [expr {round($x)}] [expr {round($y)}]]
        }
      }
    }
    if {[llength $points] >= $count} break
    set step [expr {$step * 0.9}]
  }
  set taken {}
  set total [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lappend taken [lindex $points [expr {int($index * double($total) / $count)}]]
  }
  return $taken
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Types are taken in turn, so that every part of a box holds the whole mix.
proc interleave {counts} {
  set order {}
  set left $counts
  while {[llength $left]} {
    set next {}
    foreach {master count} $left {
      lappend order $master
      if {$count > 1} {
        lappend next $master [expr {$count - 1}]
      }
    }
    set left $next
  }
  return $order
}

set area_boxes {}
dict for {region records} $areas {
  foreach record $records {
    lappend area_boxes [lmap value [lrange $record 0 3] {dbu $value}]
  }
}

set spares {}
set spare_flops {}
dict for {region counts} $plan {
  set gates {}
  set flops 0
  foreach {master count} $counts {
    if {[string match sg13g2_sdf* $master]} {
      set flop_master $master
      incr flops $count
    } else {
      lappend gates $master $count
    }
  }
  set order [interleave $gates]

  # Points by area share; the rest of the core for a region without areas
  set points {}
  if {[dict exists $areas $region]} {
    set records [dict get $areas $region]
    set left [llength $order]
    foreach record $records {
      set box [lmap value [lrange $record 0 3] {dbu $value}]
      set count [expr {$record eq [lindex $records end] ? $left : round([lindex $record 4] * [llength $order])}]
      set left [expr {$left - $count}]
      lappend points {*}[grid_points $box $count {}]
    }
  } else {
    set points [grid_points $core_box [llength $order] $area_boxes]
  }

  set number 0
  foreach master $order point $points {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${region}_$number]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend spares $inst
    incr number
  }

  # Flops by clock, placed later beside their leaves
  foreach {domain count} [dict get $clocks $region] {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $flop_master] spare_${region}_$number]
      lappend spares $inst
      lappend spare_flops [list $inst $region $domain]
      incr number
    }
  }
}

# ------------------------------------------------------------------------------
# Clock leaves of the spare flops
# ------------------------------------------------------------------------------

# Ungated leaves with their root port and driver
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {[dict exists $leaves [$net getName]]} continue
  lassign [clock_root $clock] root gated
  if {!$gated} {
    dict set leaves [$net getName] $root
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc room {net} {
  expr {$::cts_cluster_size - [llength [sinks_of $net]]}
}

# The spare area of a region: the centre of its first box, or for the
# spread region a leaf with room chosen evenly over the core
proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

set leaf_report [open $reports/spare_clocks.rpt w]
set leaf_number 0
foreach region [dict keys $clocks] {
  foreach {domain count} [dict get $clocks $region] {
    set members [lmap record $spare_flops {
      if {[lindex $record 1] ne $region || [lindex $record 2] ne $domain} continue
      lindex $record 0
    }]

    if {[dict exists $areas $region]} {
      # Leaves of the domain within reach of the box with room, then new
      # leaf buffers beside it for the rest
      set centre [box_centre [lmap value [lrange [lindex [dict get $areas $region] 0] 0 3] {dbu $value}]]
      set candidates {}
      dict for {leaf root} $leaves {
        if {$root ne $domain} continue
        set net [$block findNet $leaf]
        set driver [driver_of $net]
        set d [distance $centre [$driver getLocation]]
        if {$d < [dbu 150] && [room $net] > 0} {
          lappend candidates [list $d $net]
        }
      }
      set candidates [lsort -real -index 0 $candidates]
      set placed_members {}
      foreach candidate $candidates {
        set net [lindex $candidate 1]
        while {[room $net] > 0 && [llength $members]} {
          set members [lassign $members flop]
          set driver [driver_of $net]
          $flop setLocation {*}[$driver getLocation]
          $flop setPlacementStatus PLACED
          [$flop findITerm CLK] connect $net
          puts $leaf_report "[$flop getName] $domain on [$net getName], an existing leaf"
        }
      }
      while {[llength $members]} {
        set group [lrange $members 0 5]
        set members [lrange $members 6 end]

        # A new leaf buffer on the nearest parent net of the domain with
        # room, driven as the other leaves of that parent are
        set best ""
        set best_distance Inf
        dict for {leaf root} $leaves {
          if {$root ne $domain} continue
          set driver [driver_of [$block findNet $leaf]]
          set parent [[$driver findITerm A] getNet]
          set d [distance $centre [$driver getLocation]]
          if {$d < $best_distance && [room $parent] > 0} {
            set best_distance $d
            set best $driver
          }
        }
        if {$best eq ""} {
          error "no parent net of $domain with room for a spare leaf"
        }
        set parent [[$best findITerm A] getNet]
        set buffer [odb::dbInst_create $block [$best getMaster] spare_${region}_leaf_$leaf_number]
        set leaf_net [odb::dbNet_create $block spare_${region}_leaf_${leaf_number}_$domain]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $leaf_net
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        dict set leaves [$leaf_net getName] $domain
        foreach flop $group {
          $flop setLocation {*}$centre
          $flop setPlacementStatus PLACED
          [$flop findITerm CLK] connect $leaf_net
          puts $leaf_report "[$flop getName] $domain on [$leaf_net getName], a new leaf under [$parent getName]"
        }
        puts $leaf_report "[$buffer getName] [[$buffer getMaster] getName] new leaf buffer of $domain on [$parent getName]\
          beside [$best getName], [format %.1f [um $best_distance]] um from the box"
        incr leaf_number
      }
    } else {
      # Spread region: one flop beside each of evenly chosen leaves with room
      set candidates {}
      dict for {leaf root} $leaves {
        if {$root ne $domain} continue
        set net [$block findNet $leaf]
        set driver [driver_of $net]
        lassign [$driver getLocation] x y
        if {[room $net] > 0 && [free_site $x $y $area_boxes]} {
          lappend candidates [list $x $y $net]
        }
      }
      set candidates [lsort -integer -index 0 [lsort -integer -index 1 $candidates]]
      set total [llength $candidates]
      if {$total < [llength $members]} {
        error "only $total leaves of $domain with room for [llength $members] spread spare flops"
      }
      set index 0
      foreach flop $members {
        lassign [lindex $candidates [expr {int($index * double($total) / [llength $members])}]] x y net
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        [$flop findITerm CLK] connect $net
        puts $leaf_report "[$flop getName] $domain on [$net getName], an existing leaf"
        incr index
      }
    }
  }
}
close $leaf_report

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

set_base_status LOCKED
detailed_placement
set_base_status PLACED

# ------------------------------------------------------------------------------
# Scan chains of the spare flops
# ------------------------------------------------------------------------------

# Each spare flop goes in front of the nearest chained register of its clock,
# as the functional ECO threads new registers, so that a later change
# rewires no chain.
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

set domain_of {}
dict for {name chain} $chain_of {
  set inst [$block findInst $name]
  dict set domain_of $name [lindex [clock_root [$inst findITerm CLK]] 0]
}

set threaded {}
set scan_report [open $reports/spare_chains.rpt w]
foreach record $spare_flops {
  lassign $record flop region domain
  set here [$flop getLocation]
  set best ""
  set best_distance Inf
  dict for {name chain} $chain_of {
    if {[dict get $domain_of $name] ne $domain || $name in $threaded} continue
    set other [$block findInst $name]
    set d [distance $here [$other getLocation]]
    if {$d < $best_distance} {
      set best_distance $d
      set best $other
    }
  }
  lappend threaded [$best getName]

  set successor_in [$best findITerm SCD]
  set chain_net [$successor_in getNet]
  [$flop findITerm SCD] connect $chain_net
  $successor_in disconnect
  set q_net [odb::dbNet_create $block [$flop getName]_q]
  [$flop findITerm Q] connect $q_net
  $successor_in connect $q_net

  [$flop findITerm SCE] connect [[$best findITerm SCE] getNet]
  set enable [attach_nearest [$flop findITerm SCE]]

  set chain [dict get $chain_of [$best getName]]
  set members [dict get $chains $chain]
  dict set chains $chain [linsert $members [lsearch -exact $members [$best getName]] [$flop getName]]
  puts $scan_report [format "%-16s %-4s chain %d before %s, %.1f um; %s" [$flop getName] $domain $chain \
    [$best getName] [um $best_distance] $enable]
}
close $scan_report

set listing [open $stage_dir/chains.txt w]
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $listing "$chain $position $name"
    incr position
  }
}
close $listing

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Every other spare input is tied: gate inputs and D low, resets high. Pins
# are taken in rows of 30 um and along each row, at most six to a tie cell,
# so that each tie can take two more inputs of cells that a later change
# frees.
proc tie_pins {inst} {
  set pins {}
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set pin [$mterm getName]
    if {[string match sg13g2_sdf* $master]} {
      if {$pin eq "D"} {
        lappend pins [list $iterm tielo]
      } elseif {$pin eq "RESET_B"} {
        lappend pins [list $iterm tiehi]
      }
    } else {
      lappend pins [list $iterm tielo]
    }
  }
  return $pins
}

set tie_count 0
set by_region {}
foreach inst $spares {
  regexp {^spare_([a-z]+)_} [$inst getName] -> region
  foreach record [tie_pins $inst] {
    lassign [$inst getLocation] x y
    dict lappend by_region $region [list {*}$record $x $y]
  }
}
set band [dbu 30]
set tie_load  [expr {$tie_fanout - 2}]
set tie_reach [dbu 60]
set tie_cells {}
dict for {region pins} $by_region {
  foreach level {tielo tiehi} {
    set group_pins [lmap pin $pins {
      if {[lindex $pin 1] ne $level} continue
      list [lindex $pin 0] [lindex $pin 2] [lindex $pin 3] [expr {[lindex $pin 3] / $band}]
    }]
    set group_pins [lsort -integer -index 1 $group_pins]
    set group_pins [lsort -integer -index 3 $group_pins]
    # A group stays within one row and 60 um along it, or a tie would sit
    # between far pins.
    set groups {}
    set group {}
    foreach pin $group_pins {
      if {[llength $group] && ([llength $group] >= $tie_load || [lindex $pin 3] != [lindex $group end 3] ||
                               [lindex $pin 1] - [lindex $group 0 1] > $tie_reach)} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    if {[llength $group]} {
      lappend groups $group
    }
    foreach group $groups {
      set sx 0
      set sy 0
      foreach pin $group {
        incr sx [lindex $pin 1]
        incr sy [lindex $pin 2]
      }
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_$level] spare_${region}_tie_$tie_count]
      set net [odb::dbNet_create $block spare_${region}_tie_${tie_count}_$level]
      [$tie findITerm [expr {$level eq "tielo" ? "L_LO" : "L_HI"}]] connect $net
      foreach pin $group {
        [lindex $pin 0] connect $net
      }
      $tie setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $tie setPlacementStatus PLACED
      lappend tie_cells $tie
      incr tie_count
    }
  }
}
puts "spare_base: [llength $spares] spares, [llength $spare_flops] of them flops, $tie_count tie cells,\
  $leaf_number new leaf buffers"

set_base_status LOCKED
detailed_placement
set_base_status PLACED
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

run_hook route_edits

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt

# Against the start layout: base cells moved or resized, fill taken out
set report [open $reports/changes.rpt w]
set moved 0
set fill_removed 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set now [list $master [$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name]} {
    if {![string match sg13g2_fill* $master]} {
      puts $report "added $name $master [$inst getLocation]"
    }
    continue
  }
  if {$now ne [dict get $base_cells $name]} {
    if {[string match sg13g2_fill* $master]} continue
    puts $report "changed $name [dict get $base_cells $name] -> $now"
    incr moved
    continue
  }
  dict set kept $name 1
}
dict for {name record} $base_cells {
  if {[dict exists $kept $name]} continue
  if {[string match sg13g2_fill* [lindex $record 0]]} {
    puts $report "fill removed $name [lindex $record 0] [lindex $record 1]"
    incr fill_removed
  } elseif {[$block findInst $name] eq "NULL"} {
    puts $report "removed $name [lindex $record 0]"
    incr moved
  }
}
close $report
puts "spare_base: $moved base cells moved, resized or removed, $fill_removed fill cells removed"
if {$moved} {
  error "$moved cells of the start layout moved, changed or were removed"
}

# ------------------------------------------------------------------------------
# Hand-off netlist and timing on extracted wires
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
