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

proc load_stage {stage} {
  read_timing_views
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

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
