# ==============================================================================
# netlist_diff.tcl  Netlist update of a revision, recorded and not kept
# ==============================================================================

# The routed layout in START_DIR takes on the target netlist in DIFF_DIR as
# the functional ECO stage would. What the update adds, removes and
# reconnects is written to DIFF_DIR/diff.txt, and nothing is saved. The
# metal-only revision maps these changes onto spare cells.

source flow/common.tcl

set diff_dir $env(DIFF_DIR)

set ::clock_tree_built 1
read_corner_views
read_db $env(START_DIR)/$design.odb
read_constraints
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Connections before the update
# ------------------------------------------------------------------------------

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    dict set pins [$mterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} continue
  dict set before [$inst getName] [list [$master getName] [connections $inst]]
}

# ------------------------------------------------------------------------------
# Update
# ------------------------------------------------------------------------------

set ::eco_target $diff_dir/target.v
lift_synchronizer_links
run_hook functional_eco

# ------------------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------------------

# One record a line: added NAME MASTER X Y {PIN NET ...}, removed NAME
# MASTER, pin NAME PIN OLD NEW (an empty net as -).
set out [open $diff_dir/diff.txt w]
set seen {}
set counts [dict create added 0 removed 0 pins 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} continue
  dict set seen $name 1
  set pins [connections $inst]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne $master} {
    if {[dict exists $before $name]} {
      puts $out [list removed $name [lindex [dict get $before $name] 0]]
      dict incr counts removed
    }
    lassign [$inst getLocation] x y
    puts $out [list added $name $master [um $x] [um $y] $pins]
    dict incr counts added
    continue
  }
  set old_pins [lindex [dict get $before $name] 1]
  dict for {pin net} $pins {
    set old [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    if {$old ne $net} {
      puts $out [list pin $name $pin [expr {$old eq "" ? "-" : $old}] [expr {$net eq "" ? "-" : $net}]]
      dict incr counts pins
    }
  }
}
# Every pin of each net that an added cell touches: net NAME {INST PIN ...}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PIN [$bterm getName]
  }
  puts $out [list net $name $pins]
}

dict for {name record} $before {
  if {![dict exists $seen $name]} {
    puts $out [list removed $name [lindex $record 0]]
    dict incr counts removed
  }
}
close $out
puts "netlist_diff: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts pins] pins of kept cells reconnected"
