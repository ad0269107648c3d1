# ==============================================================================
# views.tcl  Hand-off timing view of one corner, and the abstract
# ==============================================================================
#
# Each corner's timing view is written in a session of its own, with only that
# corner's libraries loaded: with several corners loaded, the fast view would
# take the slow corner's clock-to-output delays and hide hold misses at the
# chip level. The views are written from the functional constraints without
# their driving cells, which name the slow library and would be counted into
# every input arc. Each corner reads the parasitics of its own interconnect
# corner: the greatest at the slow corner, the least at the fast one, and the
# layout's own extraction at the typical one (corner_spef in common.tcl).
#
# CORNER: slow, typ or fast. The abstract is written with the slow corner.
# LAYOUT_DIR: folder of the final layout, default build/final; VIEWS_DIR:
# folder of the views, default build/views.

source flow/common.tcl

set corner $env(CORNER)
set corner_names {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib}
  typ  {sg13g2_stdcell_typ_1p20V_25C.lib  _typ_1p20V_25C.lib}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib}
}
if {![dict exists $corner_names $corner]} {
  error "CORNER must be one of [dict keys $corner_names], not $corner"
}
lassign [dict get $corner_names $corner] cell_name macro_suffix

read_liberty $platform_dir/lib/$cell_name
foreach master $macro_masters {
  read_liberty [kit_view lib $master $macro_suffix]
}
set layout_dir [expr {[info exists env(LAYOUT_DIR)] ? $env(LAYOUT_DIR) : "$build_dir/final"}]
set views [expr {[info exists env(VIEWS_DIR)] ? $env(VIEWS_DIR) : "$build_dir/views"}]
read_db $layout_dir/$design.odb

# ------------------------------------------------------------------------------
# Constraints without driving cells
# ------------------------------------------------------------------------------

set sdc_copy $views/sdc_$corner
file mkdir $sdc_copy
set dropped 0
foreach source [glob constraints/*.sdc] {
  set in [open $source]
  set out [open $sdc_copy/[file tail $source] w]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
}
if {!$dropped} {
  error "no set_driving_cell line found in constraints/: the copy would not differ"
}
set func_sdc $sdc_copy/[file tail $func_sdc]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set spef [corner_spef $layout_dir $corner]
puts "parasitics $spef"
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
