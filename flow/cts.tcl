# ==============================================================================
# cts.tcl  Clock trees, memory clock taps and timing repair
# ==============================================================================

source flow/common.tcl

load_stage place both

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Memory clock pins off the tree
# ------------------------------------------------------------------------------

# The memories are clocked from an earlier point of the tree than the
# registers, so they are left out while the tree is balanced.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *CLK $pin] || [string match *BIST* $pin]} continue
    dict lappend memory_clocks $inst $iterm
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -apply_ndr none

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set register_arrival [mean_clock_arrival clk slow]
puts [format "Clock: mean arrival at the clk registers %.3f ns (slow)" $register_arrival]

# ------------------------------------------------------------------------------
# Memory clock taps
# ------------------------------------------------------------------------------

# Buffers of the clk tree, found from the port through buffers.
set tree_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend tree_buffers $inst
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set nets $next
}

# The port net keeps its one load, the root buffer.
set tree_inputs {}
foreach buffer $tree_buffers {
  set net [[$buffer findITerm A] getNet]
  if {[llength [$net getBTerms]]} continue
  lappend tree_inputs [list $buffer [clock_arrival [$buffer getName]/A slow]]
}

# Each memory gets a buffer of its own at its clock pins. The tree net that
# feeds it is the one nearest in time to the lead, with a little weight on
# distance, that has room under the fanout limit.
proc tap_memory {inst pins target} {
  set block [ord::get_db_block]
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [$pin_box yMin]

  set best ""
  set best_cost 1e9
  foreach item $::tree_inputs {
    lassign $item buffer arrival
    set net [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] >= $::cts_cluster_size} continue
    set location [$buffer getLocation]
    set distance [um [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]]
    set cost [expr {abs($arrival - $target) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }

  set name "[$inst getName]_clock_tap"
  set tap [$block findInst $name]
  if {$tap eq "NULL"} {
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_tap_buffer] $name]
    set output [odb::dbNet_create $block "[$inst getName]_clock"]
    [$tap findITerm X] connect $output
    foreach iterm $pins {
      $iterm connect $output
    }
    set outline [$inst getBBox]
    if {$y < ([$outline yMin] + [$outline yMax]) / 2} {
      set y [expr {[$outline yMin] - [dbu $::macro_halo] - [[$tap getMaster] getHeight]}]
    } else {
      set y [expr {[$outline yMax] + [dbu $::macro_halo]}]
    }
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
  } else {
    [$tap findITerm A] disconnect
  }
  [$tap findITerm A] connect $best
}

proc memory_arrival {inst pins} {
  clock_arrival "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]" slow
}

# Each memory leads the registers that drive its inputs, so its target
# counts from their mean arrival (launch_arrival). A first choice from the
# tree buffers' input times is followed by one correction for the tap buffer
# and its wire.

set targets [dict create]
dict for {inst pins} $memory_clocks {
  dict set targets $inst [expr {[launch_arrival $inst] - $memory_clock_lead}]
  tap_memory $inst $pins [expr {[dict get $targets $inst] - 0.15}]
}
detailed_placement
estimate_parasitics -placement
dict for {inst pins} $memory_clocks {
  set target [dict get $targets $inst]
  set error [expr {[memory_arrival $inst $pins] - $target}]
  tap_memory $inst $pins [expr {$target - 0.15 - $error}]
}
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement

protect_from_repair

# Sign-off times the slew of the scan enable and scan_mode trees in every
# mode, while the functional constraints hold both ports constant and the
# timer then reads no slew on their nets. One pass with that case analysis
# lifted repairs them too; the constraints' case analysis is then set again.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin
# Logic keeps its structure, so that equivalence stays quick to prove.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $build_dir/cts
file mkdir $reports

report_memory_clocks $reports/memory_clocks.rpt

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $reports/hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow > $reports/hold_slow.rpt
set memory_inputs [get_pins -filter "direction==input" *u_macro/*]
report_checks -path_delay min -to $memory_inputs -group_path_count 10 -corner slow > $reports/hold_memories_slow.rpt
report_checks -path_delay min -to $memory_inputs -group_path_count 10 -corner fast > $reports/hold_memories_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

save_stage cts
