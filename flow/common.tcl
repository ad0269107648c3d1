# ==============================================================================
# common.tcl  Loading, saving and checking of a layout stage
# ==============================================================================

source flow/settings.tcl

set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build"}]

proc read_timing_views {} {
  read_liberty $::cell_lib_slow
  foreach lib $::macro_libs_slow {
    read_liberty $lib
  }
}

# A constraint that names nothing stops the stage, since it would silently
# leave paths unbounded.
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::func_sdc
  }
  puts -nonewline $messages
  set unmatched [regexp -all -line {^.*(not found|does nothing).*$} $messages]
  if {$unmatched} {
    error "$unmatched constraints in $::func_sdc name nothing"
  }
}

# Both corners, for the clock tree and later stages: setup at the slow one,
# hold at both.
proc read_corner_views {} {
  define_corners slow fast
  read_liberty -corner slow $::cell_lib_slow
  foreach lib $::macro_libs_slow {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::cell_lib_fast
  foreach lib $::macro_libs_fast {
    read_liberty -corner fast $lib
  }
}

# A step that only the layout tool's own commands can do lives in its hook
# folder; a missing hook stops the stage.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "LAYOUT_HOOKS names no hook folder for $name"
  }
  uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
}

# Extracted parasitics of a final layout for one corner: the greatest
# interconnect at the slow corner and the least at the fast one, written by
# scripts/corner_spef.py, and the layout's own extraction at the typical one.
# A missing file stops the session.
proc corner_spef {layout_dir corner} {
  switch -- $corner {
    slow - fast { set spef $layout_dir/${::design}_$corner.spef }
    typ         { set spef $layout_dir/$::design.spef }
    default     { error "no parasitics for corner $corner" }
  }
  if {![file exists $spef]} {
    error "no extracted parasitics at $spef"
  }
  return $spef
}

proc load_stage {stage {corners slow}} {
  if {$corners eq "both"} {
    read_corner_views
  } else {
    read_timing_views
  }
  read_db $::build_dir/$stage/$::design.odb
  read_constraints
  source $::rc_settings
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  write_def $::build_dir/$stage/$::design.def
}

# An endpoint without a setup bound; paths bounded by set_max_delay alone have
# no hold check and count as constrained.
proc check_constrained {} {
  with_output_to_variable listing {
    check_setup -unconstrained_endpoints -verbose
  }
  set unconstrained {}
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$endpoint eq "" || [get_property $endpoint slack_max] eq "INF"} {
      lappend unconstrained $name
    }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
}

# Every cell's supply pins lie on VDD or VSS.
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

# Latest arrival of the rising edge of clk at a pin, in ns.
proc clock_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at $pin"
  }
  return $late
}

# Mean clk arrival at the registers that drive a memory's inputs.
proc launch_arrival {inst {corner slow}} {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    foreach register [get_fanin -to $pin -startpoints_only -only_cells] {
      set clock_pin [get_pins -quiet "[get_full_name $register]/CLK"]
      if {$clock_pin ne ""} {
        dict set arrivals [get_full_name $register] [clock_arrival [get_full_name $clock_pin] $corner]
      }
    }
  }
  if {![dict size $arrivals]} {
    return [mean_clock_arrival clk $corner]
  }
  expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

# Worst hold slack into a memory's inputs at one corner, in ns.
proc memory_hold {inst corner} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
  with_output_to_variable text {
    report_checks -path_delay min -to $pins -corner $corner -format end -digits 4
  }
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no hold check into [$inst getName] at $corner"
  }
  return $slack
}

# Clock arrival at each memory's clock pin against the mean arrival at the
# registers that drive it, and the worst hold slack into its inputs, at both
# corners.
proc report_memory_clocks {file} {
  set lines [list [format "%-32s %8s %8s %8s %8s %8s %8s" memory slow_ns lead_ns hold_ns fast_ns lead_ns hold_ns]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin "[$inst getName]/A_CLK"
    set slow [clock_arrival $pin slow]
    set fast [clock_arrival $pin fast]
    set launch [launch_arrival $inst]
    set launch_fast [launch_arrival $inst fast]
    lappend lines [format "%-32s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" [$inst getName] \
      $slow [expr {$launch - $slow}] [memory_hold $inst slow] \
      $fast [expr {$launch_fast - $fast}] [memory_hold $inst fast]]
  }
  lappend lines [format "registers of clk, mean: %.3f ns slow, %.3f ns fast" \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
  lappend lines "lead: mean clk arrival at the registers that drive the memory's inputs, less the arrival at its clock pin"
  lappend lines "hold: worst hold slack into the memory's inputs"
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Timing-driven placement and repair keep two kinds of cells as they are.
# Spare flops, left free until the clock tree has taken their clock pins,
# keep their cell like the other spares from then on. The first stage of each synchronizer keeps a
# bare wire to its second stage: repair may size the stage, but adds no
# buffer or inverter between the two, which the reset-domain and crossing
# checks need adjacent. With "links" only the links are marked, ahead of
# the clock tree. Returns the counts; no synchronizer found stops the stage.
proc protect_from_repair {{what all}} {
  set flops 0
  set links 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$what eq "all" && [regexp {^spare_[a-z]+_[0-9]+$} $name] \
          && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr flops
    } elseif {[string match {*_sync.first$_DFF*} $name]} {
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        error "synchronizer stage $name drives no net"
      }
      $net setDoNotTouch 1
      incr links
    }
  }
  if {!$links} {
    error "no synchronizer first stage found"
  }
  puts "protect_from_repair: $flops spare flops, $links synchronizer links dont_touch"
  return [list $flops $links]
}

# Scan stitching and a revision's netlist update connect chains through a
# synchronizer's first stage, so these stages lift the marks that
# protect_from_repair put on the synchronizer links; the revision's stages
# run no repair, and stitching sets the marks again when it is done.
proc lift_synchronizer_links {} {
  set lifted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {*_sync.first$_DFF*} [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr lifted
    }
  }
  puts "lift_synchronizer_links: $lifted links"
}

# Value that a tie cell gives a net, through buffers and inverters, or an
# empty string for a net that logic drives.
proc constant_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_tiehi {
        return [expr {$inverted ? 0 : 1}]
      }
      sg13g2_tielo {
        return [expr {$inverted ? 1 : 0}]
      }
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      default {
        return ""
      }
    }
  }
  return ""
}

# Buffers and inverters that drive nothing, as an old tie tree leaves them,
# are removed with their nets, sweeping until none is left. Returns the
# count.
proc sweep_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set swept 1
  while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
      set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] + [llength [$input_net getBTerms]] == 0} {
        odb::dbNet_destroy $input_net
      }
      incr removed
      set swept 1
    }
  }
  return $removed
}
