# ==============================================================================
# timing_breakdown.tcl  Setup and hold of a final layout at one grade and corner
# ==============================================================================

# Times the final layout in LAYOUT_DIR in the functional mode at the grade
# GRADE (settings.tcl), one corner (CORNER, slow or fast) in a session of its
# own, on the corner's extracted parasitics, and writes to OUT:
#   setup_CORNER.txt  every setup endpoint below 0 ns, one path each (summary)
#   hold_CORNER.txt   every hold endpoint below 0 ns, one path each (summary)
#   worst_CORNER.json the worst 20 setup paths of clk, one per endpoint
#   memory_CORNER.json the worst setup path out of each memory and into each
# scripts/timing_breakdown.py groups and tabulates them.

source flow/common.tcl

foreach name {LAYOUT_DIR CORNER GRADE OUT} {
  if {![info exists env($name)]} {
    error "timing_breakdown.tcl: $name is not set"
  }
}
set layout_dir  $env(LAYOUT_DIR)
set corner      $env(CORNER)
set out         $env(OUT)
file mkdir $out

read_liberty [set cell_lib_$corner]
foreach lib [set macro_libs_$corner] {
  read_liberty $lib
}
read_db $layout_dir/$design.odb

# The SPEF goes ahead of the constraints, so that the port delays take their
# reference register from extracted wires, and again after them, since a
# port load set later is timed wrongly until the SPEF is read again.
set spef [corner_spef $layout_dir $corner]
read_spef $spef
set ::clock_tree_built 1
read_constraints
read_spef $spef

with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]} {
  error "no count of unannotated drivers"
}
# Spare cells and tie cells drive nets without wires; the count is reported.
puts "unannotated drivers: $unannotated"

set endpoints 100000
report_checks -path_delay max -group_path_count $endpoints -endpoint_path_count 1 -slack_max 0 \
  -format summary > $out/setup_$corner.txt
report_checks -path_delay min -group_path_count $endpoints -endpoint_path_count 1 -slack_max 0 \
  -format summary > $out/hold_$corner.txt
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 \
  -format json -fields {slew cap input_pins fanout} > $out/worst_$corner.json

# Memory read paths start at the macros' clock pins; their inputs end at them.
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $memories] != 13} {
  error "[llength $memories] memories found, 13 expected"
}
set json [open $out/memory_$corner.json w]
puts $json "\["
set first 1
foreach memory $memories {
  foreach side {from to} {
    with_output_to_variable text {
      report_checks -path_delay max -$side $memory -group_path_count 1 -format json -fields {slew cap}
    }
    if {!$first} {
      puts $json ","
    }
    set first 0
    puts -nonewline $json "{\"memory\": \"[get_full_name $memory]\", \"side\": \"$side\", \"report\": $text}"
  }
}
puts $json "\]"
close $json
puts "grade $timing_grade, core period $CORE_PERIOD ns"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
