# ==============================================================================
# spare_map.tcl  Maps a spare-cell patch onto the spare types
# ==============================================================================

source $env(FLOW_SETTINGS)

set_thread_count 1
read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib_slow

# Only the spare types may be used.
set_dont_use -quiet {sg13g2_*}
unset_dont_use $env(SPARE_TYPES)
set_port_buffer -none

# Spares stand apart, so each level of the patch costs a gate and a long
# wire. It is mapped for the fewest levels: a period far below reach makes
# synthesis build every path as short as it can (16 levels for area gave 9
# on the edge clamp revision of base 2.0).
read_rtl -top $env(PATCH_MODULE) $env(PATCH_RTL)
synthesize -goal speed -period 1.0
report_cell_usage > $env(PATCH_OUT).cells
write_netlist -flat $env(PATCH_OUT)
