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

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Where the reference holds an x (a read past the end of an array, an
# undriven net, a full or parallel case), the netlist may give any value, so
# only then may an x match either value.
set golden_x free
set findings [open $inputs/ref.findings]
foreach line [split [read $findings] \n] {
  set kind [lindex [split $line " "] 0]
  if {$kind in {x undriven full_case parallel_case}} {
    puts "Reference x: $line"
    set golden_x dont_care
  }
}
close $findings

set libraries [lmap lib [concat [list $cell_lib_slow] $macro_libs_slow] {string cat ' $lib '}]
set template [open tools/equiv_job.yaml]
set text [string map [list \
  @DESIGN@    $design \
  @LIBRARIES@ [join $libraries {, }] \
  @GOLDEN_X@  $golden_x \
  @WALL@      $env(EQUIV_WALL) \
  @THREADS@   $env(THREADS) \
] [read $template]]
close $template

set job [open $work/job.yaml w]
foreach line [split [string trimright $text] \n] {
  if {![string match "#*" $line]} {
    puts $job $line
  }
}
close $job
