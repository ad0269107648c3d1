# ==============================================================================
# final.tcl  Fill, checks, timing and hand-off views
# ==============================================================================

source flow/common.tcl

set ::clock_tree_built 1
load_stage eco both

set reports $build_dir/final
file mkdir $reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The database and DEF are written ahead of extraction.
save_stage final
write_verilog -remove_cells [concat $fill_cells] $build_dir/final/$design.v
write_sdc $build_dir/final/$design.sdc

# No stage after stitching reorders a chain, so the stitching's listing
# holds for the final layout, for the shift test and the revision.
file copy -force $build_dir/scan_chains/chains.txt $build_dir/final/chains.txt

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

# Extraction alone does not reach the timer, so the SPEF is read back.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
report_memory_clocks $reports/memory_clocks.rpt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $reports/hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow > $reports/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
