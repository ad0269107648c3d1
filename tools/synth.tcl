# ==============================================================================
# synth.tcl  Synthesis of vp8_me at the slow corner
# ==============================================================================

source $env(FLOW_SETTINGS)

set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef {*}$macro_lefs

# The first Liberty file sets the units, so the cells go ahead of the memories.
read_liberty $cell_lib_slow
read_liberty {*}$macro_libs_slow

# Pads, scan flops (added later by swap), delay cells (kept for hold repair),
# antenna diodes and the bus keeper serve no logic here.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_antennanp
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Registers pair by name with the RTL, constant and equal ones included, and
# never hold the complement, so the equivalence and RTL checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set units {me_window me_sad_array me_interp me_decision me_sequencer}
set_keep_hierarchy {*}[lmap unit $units {string cat $unit *}]

read_rtl -top $design {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $func_sdc

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/$design.v

# ------------------------------------------------------------------------------
# Cell counts by unit
# ------------------------------------------------------------------------------

# Buffers and tie cells are counted apart from logic, as layout rebuilds them.
set counts [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit ni {u_window u_sad u_interp u_decision u_sequencer}} {
    set unit top
  }
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macros
  } elseif {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
    set kind buffers
  } elseif {[string match sg13g2_*df* $master]} {
    set kind flops
  } else {
    set kind logic
  }
  dict incr counts "$unit $kind"
}

set report [open $out/unit_cells.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s %8s" unit logic flops total buffers macros]
set sums {0 0 0 0 0}
foreach unit {u_window u_sad u_interp u_decision u_sequencer top} {
  set row {}
  foreach kind {logic flops} {
    lappend row [expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]
  }
  lappend row [expr {[lindex $row 0] + [lindex $row 1]}]
  foreach kind {buffers macros} {
    lappend row [expr {[dict exists $counts "$unit $kind"] ? [dict get $counts "$unit $kind"] : 0}]
  }
  set sums [lmap sum $sums value $row {expr {$sum + $value}}]
  puts $report [format "%-12s %8d %8d %8d %8d %8d" $unit {*}$row]
}
puts $report [format "%-12s %8d %8d %8d %8d %8d" all {*}$sums]
close $report
