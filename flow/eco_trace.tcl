# ==============================================================================
# eco_trace.tcl  Clock, buffer and scan tracing for layout ECOs
# ==============================================================================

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
