# ==============================================================================
# scan_chains.tcl  Scan chains stitched by location
# ==============================================================================

source flow/common.tcl

load_stage spare_place

set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

proc scan_flops_of {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

set core_flops [scan_flops_of clk]
set apb_flops [scan_flops_of pclk]

set all_scan_flops [lmap inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set inst
}]
if {[llength $core_flops] + [llength $apb_flops] != [llength $all_scan_flops]} {
  error "scan flops: [llength $core_flops] on clk and [llength $apb_flops] on pclk, of [llength $all_scan_flops]"
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain climbs its stripe on the west half and comes down on the east half,
# sweeping each band alternately, so that both ends lie at the south edge
# near the scan pins.
proc sweep {flops upwards} {
  set band [dbu $::chain_band]
  set keyed [lmap inst $flops {
    lassign [centre $inst] x y
    list [expr {$y / $band}] $x $inst
  }]
  set order {}
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$upwards} {
    set bands [lreverse $bands]
  }
  set eastwards 1
  foreach row $bands {
    set members [lsearch -all -inline -index 0 $keyed $row]
    set members [lsort -integer -index 1 [expr {$eastwards ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set eastwards [expr {!$eastwards}]
  }
  return $order
}

proc stripe_order {flops} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 1}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 1}]
  concat [sweep $west 1] [sweep $east 0]
}

set chains {}
set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [centre $inst] 0] $inst}]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [stripe_order [lmap item [lrange $by_x $first $last] {lindex $item 1}]]
}
lappend chains [stripe_order $apb_flops]

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A chain must not end on the first stage of a synchronizer: its output would
# then reach scan_out as well as the second stage. A first stage takes its D
# from another clock, an asynchronous port or a constant (a reset
# synchronizer).
proc first_stage {inst clock} {
  set data [get_pins "[$inst getName]/D"]
  foreach start [get_fanin -to $data -startpoints_only] {
    if {[get_full_name $start] eq [get_full_name $data]} {
      return 1
    }
    if {[$start is_top_level_port]} {
      if {[get_full_name $start] in $::asynchronous_ports} {
        return 1
      }
      continue
    }
    set clocks [get_property $start clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] ne $clock} {
      return 1
    }
  }
  return 0
}

set ordered {}
foreach chain $chains index [lsearch -all $chains *] {
  set clock [expr {$index == $apb_chain ? "pclk" : "clk"}]
  set end [expr {[llength $chain] - 1}]
  while {[first_stage [lindex $chain $end] $clock]} {
    incr end -1
    if {$end < 0} {
      error "chain $index holds only synchronizer first stages"
    }
  }
  if {$end != [llength $chain] - 1} {
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
  }
  lappend ordered $chain
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# The chains pass through the synchronizers' first stages, so their links
# are opened for stitching and held again before the scan enable's repair.
lift_synchronizer_links

proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $output connect $net
  }
  $output getNet
}

# The RTL ties scan_out low; its driver gives way to a buffer on the chain's
# last flop, and a driver left without loads goes too.
proc drop_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  $driver disconnect
  set inst [$driver getInst]
  while {$inst ne "NULL"} {
    set loads [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] <= 1} continue
      set iterm
    }]
    if {[llength $loads]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [[$iterm getNet] getFirstOutput]
      }
    }
    odb::dbInst_destroy $inst
    set inst [expr {$upstream eq "NULL" ? "NULL" : [$upstream getInst]}]
  }
}

set buffer_master [$db findMaster $scan_out_buffer]
foreach chain $ordered index [lsearch -all $ordered *] {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  drop_driver $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Scan: chain %d on %-4s %5d flops, ends at %s" $index \
    [expr {$index == $apb_chain ? "pclk" : "clk"}] [llength $chain] [[lindex $chain end] getName]]
}

# ------------------------------------------------------------------------------
# Scan enable tree and legal places
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in the functional constraints, so its net
# is buffered only when repair is told to take such ports too.
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
protect_from_repair links
repair_design -case_ports
detailed_placement

check_supplies
check_constrained

save_stage scan_chains
write_verilog $build_dir/scan_chains/$design.v

# Chain order, one flop a line, for the shift simulation
set listing [open $build_dir/scan_chains/chains.txt w]
foreach chain $ordered index [lsearch -all $ordered *] {
  foreach inst $chain position [lsearch -all $chain *] {
    puts $listing "$index $position [$inst getName]"
  }
}
close $listing
