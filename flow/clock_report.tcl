# ==============================================================================
# clock_report.tcl  Clock insertion delay and skew of one mode and corner
# ==============================================================================
#
# Each session loads one corner alone: with several corners loaded, the fast
# corner's arrivals would take the slow corner's delays. The slow corner reads
# the parasitics of the greatest interconnect, the fast one the least.

source flow/common.tcl

set corner     $env(CORNER)
set mode       $env(MODE)
set layout_dir $env(LAYOUT_DIR)
set out        $env(OUT)

# PARASITICS=placement times a layout that has no SPEF yet on placement
# estimates, for debugging only; the clock table refuses its reports.
set parasitics [expr {[info exists env(PARASITICS)] ? $env(PARASITICS) : "spef"}]

if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}
if {$parasitics ni {spef placement}} {
  error "PARASITICS must be spef or placement, not $parasitics"
}
file delete $out/clocks_${mode}_$corner.rpt
if {$parasitics eq "spef"} {
  set spef [corner_spef $layout_dir $corner]
}

# ------------------------------------------------------------------------------
# Layout, views and constraints
# ------------------------------------------------------------------------------

read_liberty [set cell_lib_$corner]
foreach lib [set macro_libs_$corner] {
  read_liberty $lib
}
read_db $layout_dir/$design.odb

# The SPEF is read ahead of the constraints, so that the port delays take
# their reference register from extracted wires, and again after them,
# because a port load set later is timed wrongly until the SPEF is read again.
if {$parasitics eq "spef"} {
  read_spef $spef
}
set func_sdc constraints/vp8_me_$mode.sdc
set ::clock_tree_built 1
read_constraints
if {$parasitics eq "spef"} {
  read_spef $spef
} else {
  source $rc_settings
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Parasitics on the clock nets
# ------------------------------------------------------------------------------

with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]} {
  error "no count of unannotated drivers"
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_sources [get_full_name $port]
  }
}
set bare_clock_drivers {}
foreach line [lrange [split $listing \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {($pin ne "" && [get_property $pin is_clock]) || $name in $clock_sources} {
    lappend bare_clock_drivers $name
  }
}
if {$parasitics eq "spef" && [llength $bare_clock_drivers]} {
  error "[llength $bare_clock_drivers] clock drivers have no parasitics in $spef, such as [lrange $bare_clock_drivers 0 4]"
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Arrival of the clock's rising source edge at a pin, midway between early
# and late, which takes out the symmetric derates of the constraints.
proc rising_arrival {pin clock} {
  with_output_to_variable text {
    report_arrival -digits 6 $pin
  }
  set number {(-?[0-9]+\.[0-9]+)}
  set pattern "\\([string map {. \\.} $clock] \\^\\) r $number:$number"
  if {![regexp $pattern $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]: [string trim $text]"
  }
  expr {($early + $late) / 2.0}
}

proc spread {times} {
  set least [tcl::mathfunc::min {*}$times]
  set greatest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $least $mean $greatest
}

# Memory clock pins
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins [get_pins "[$inst getName]/A_CLK"]
  }
}
set memory_cell_pins {}
foreach pin [get_pins -of_objects [get_cells -of_objects $memory_pins]] {
  dict set memory_cell_pins [get_full_name $pin] 1
}

# Insertion delay by clock
set lines [list \
  "Clock insertion delay of $design" \
  [format "%-12s %s" layout $layout_dir] \
  [format "%-12s %-6s %s" mode $mode $func_sdc] \
  [format "%-12s %s" grade "$timing_grade, core period $CORE_PERIOD ns"] \
  [format "%-12s %-6s %s" corner $corner [file tail [set cell_lib_$corner]]] \
  [format "%-12s %s" parasitics [expr {$parasitics eq "spef" ? $spef : "placement estimate, not for hand-off"}]] \
  [format "%-12s %s" unannotated "$unannotated drivers, [llength $bare_clock_drivers] of them on clock nets"] \
  [format "%-12s %s" arrival "rising source edge to clock pin, midway between early and late, ns"] \
  [format "%-12s %s" memories "A_CLK of every SRAM"]]

set memory_reached {}
foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
  set clock_object [get_clocks $clock]
  if {![get_property $clock_object is_propagated]} {
    error "clock $clock is not propagated"
  }
  set source [get_property $clock_object sources]
  if {[llength $source] != 1} {
    error "clock $clock has [llength $source] source pins"
  }
  set start [rising_arrival $source $clock]

  set register_times {}
  foreach pin [all_registers -clock $clock_object -clock_pins] {
    if {[dict exists $memory_cell_pins [get_full_name $pin]]} continue
    lappend register_times [expr {[rising_arrival $pin $clock] - $start}]
  }
  if {![llength $register_times]} {
    error "clock $clock reaches no register"
  }

  # A memory pin belongs to each clock whose rising edge reaches it.
  set memory_times {}
  foreach pin $memory_pins {
    with_output_to_variable text {
      report_arrival -digits 6 $pin
    }
    if {[string first "($clock ^) r " $text] < 0} continue
    lappend memory_times [expr {[rising_arrival $pin $clock] - $start}]
    dict set memory_reached [get_full_name $pin] $clock
  }

  lassign [spread $register_times] count least mean greatest
  lappend lines "" "clock $clock" \
    [format "  %-10s %6s %8s %8s %8s %8s" group pins least mean greatest skew] \
    [format "  %-10s %6d %8.3f %8.3f %8.3f %8.3f" registers $count $least $mean $greatest \
       [expr {$greatest - $least}]]
  if {[llength $memory_times]} {
    lassign [spread $memory_times] count least mean greatest
    lappend lines [format "  %-10s %6d %8.3f %8.3f %8.3f %8s" memories $count $least $mean $greatest -]
  } else {
    lappend lines [format "  %-10s %6s" memories none]
  }
}

foreach pin $memory_pins {
  if {![dict exists $memory_reached [get_full_name $pin]]} {
    error "no clock reaches [get_full_name $pin]"
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

file mkdir $out

# Hand-off constraints of the mode. The port delays keep the reference
# register that the constraints chose nearest the slow corner's mean clock
# arrival, so io delays are resolved at the slow corner.
if {$corner eq "slow" && $parasitics eq "spef"} {
  set sdc $out/${design}_$mode.sdc
  write_sdc -digits 4 $sdc.body
  set body [open $sdc.body]
  set text [read $body]
  close $body
  file delete $sdc.body
  set handoff [open $sdc w]
  puts $handoff "# Constraints of the $mode mode at the $timing_grade grade (core period $CORE_PERIOD ns)"
  puts $handoff "# as resolved on $layout_dir/$design.odb from $func_sdc,"
  puts $handoff "# written by flow/clock_report.tcl. Port delays count from the reference register"
  puts $handoff "# nearest the mean clock arrival at the slow corner."
  puts -nonewline $handoff $text
  close $handoff
}

set report [open $out/clocks_${mode}_$corner.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
