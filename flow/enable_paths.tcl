# ==============================================================================
# enable_paths.tcl  Worst paths into the power enables of a final layout
# ==============================================================================
#
# Release 2.0 adds clock gates (GATE of each sg13g2_slgcp_1) and per-bank read
# enables (A_MEN and A_REN of each memory) to the engine (specification,
# section 8). This report gives, at one corner and in mode func, the slack of
# each such pin, the worst paths into each kind, and the layout's worst slack
# beside them. The slow corner gives setup, the fast corner hold; each session
# loads its corner alone, as the clock report does.

source flow/common.tcl

set corner     $env(CORNER)
set layout_dir $env(LAYOUT_DIR)
set out        $env(OUT)

if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set check [expr {$corner eq "slow" ? "max" : "min"}]
set spef [corner_spef $layout_dir $corner]
file delete $out

read_liberty [set cell_lib_$corner]
foreach lib [set macro_libs_$corner] {
  read_liberty $lib
}
read_db $layout_dir/$design.odb
read_spef $spef
set func_sdc constraints/vp8_me_func.sdc
set ::clock_tree_built 1
read_constraints
read_spef $spef

# ------------------------------------------------------------------------------
# Enable pins
# ------------------------------------------------------------------------------

# A memory's enable pins of both ports; a pin tied by a tie cell (the unused
# read side of a two-port memory's write port, and so on) is listed apart.
proc tied_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] is on no net"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set gate_pins {}
set memory_pins {}
set tied_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    lappend gate_pins [get_pins "[$inst getName]/GATE"]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach name {A_MEN A_REN A_WEN B_MEN B_REN B_WEN} {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} continue
      if {[tied_pin $pin]} {
        lappend tied_pins [get_full_name $pin]
      } else {
        lappend memory_pins $pin
      }
    }
  }
}
if {![llength $gate_pins]} {
  error "no sg13g2_slgcp_1 in $layout_dir/$design.odb"
}
if {![llength $memory_pins]} {
  error "no memory in $layout_dir/$design.odb"
}

proc pin_slack {pin check} {
  set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    error "no $check slack at [get_full_name $pin]"
  }
  return $slack
}

proc worst_of {pins check} {
  set rows {}
  foreach pin $pins {
    lappend rows [list [pin_slack $pin $check] [get_full_name $pin]]
  }
  lsort -real -index 0 $rows
}

set gate_rows   [worst_of $gate_pins $check]
set memory_rows [worst_of $memory_pins $check]

# Worst slack of the layout at this corner, for comparison
with_output_to_variable text {
  report_worst_slack -$check -digits 4
}
if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $text -> worst]} {
  error "no worst slack: [string trim $text]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines [list \
  "Paths into the power enables of $design, written by flow/enable_paths.tcl" \
  [format "%-12s %s" layout $layout_dir] \
  [format "%-12s %-6s %s" mode func $func_sdc] \
  [format "%-12s %-6s %s" corner $corner [file tail [set cell_lib_$corner]]] \
  [format "%-12s %s" parasitics $spef] \
  [format "%-12s %s" check [expr {$check eq "max" ? "setup" : "hold"}]] \
  [format "%-12s %.4f ns" "worst slack" $worst] \
  "" \
  [format "clock gate enables (GATE of sg13g2_slgcp_1): %d pins, worst %.4f ns" \
     [llength $gate_rows] [lindex $gate_rows 0 0]]]
foreach row $gate_rows {
  lappend lines [format "  %9.4f  %s" {*}$row]
}
lappend lines "" [format "memory enables (MEN, REN, WEN of each port): %d pins, worst %.4f ns" \
  [llength $memory_rows] [lindex $memory_rows 0 0]]
foreach row $memory_rows {
  lappend lines [format "  %9.4f  %s" {*}$row]
}
lappend lines "" "memory enables tied by a tie cell, not timed: [llength $tied_pins] pins"
foreach pin [lsort $tied_pins] {
  lappend lines "  $pin"
}

foreach {kind rows} [list "clock gate enable" $gate_rows "memory enable" $memory_rows] {
  with_output_to_variable path {
    report_checks -path_delay $check -to [get_pins [lindex $rows 0 1]] \
      -fields {slew cap fanout} -digits 3
  }
  lappend lines "" "Worst path into a $kind" $path
}

file mkdir [file dirname $out]
set report [open $out w]
puts $report [join $lines \n]
close $report
puts [join [lrange $lines 0 8] \n]
