# ==============================================================================
# reference.tcl  Equivalence reference and job for a netlist
# ==============================================================================

source $env(FLOW_SETTINGS)

set work $env(EQUIV_DIR)
set inputs $work/inputs
file mkdir $inputs

read_liberty $cell_lib_slow
read_liberty {*}$macro_libs_slow
read_rtl -top $design {*}$env(RTL_FILES)

# The RTL ties scan_out low, so the scan outputs are compared in neither
# design; scan_en is held at 0, where the scan flops load their D input.
remove_ports scan_out
write_reference -findings $inputs/ref.findings $inputs/ref.v

set libraries [lmap lib [concat [list $cell_lib_slow] $macro_libs_slow] {string cat ' $lib '}]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/ref.v', 'inputs/ref.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'pclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['inputs/stages'\]"
puts $job "budget_wall_s: $env(EQUIV_WALL)"
puts $job "threads: $env(THREADS)"
puts $job "log_file: equiv.log"
puts $job "report_json: equiv.json"
close $job
