# ==============================================================================
# scan_swap.tcl  Replacement of every flop by its scan twin
# ==============================================================================

source flow/common.tcl

load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# The swap is done on the database, ahead of the power grid: the scan
# insertion commands of the placer stop on this kit once a grid exists.
set scan_enable [[$block findBTerm scan_en] getNet]

set flops [lmap inst [$block getInsts] {
  if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue
  set inst
}]

set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    list [[$iterm getMTerm] getName] $net
  }]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach connection $connections {
    lassign $connection pin net
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped [$twin getName]
}

dict for {master count} $swapped {
  puts [format "Scan: %6d x %s" $count $master]
}
puts [format "Scan: %6d flops swapped" [llength $flops]]

set left [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[string match sg13g2_sdf* $master]} continue
  if {[string match sg13g2_slgcp* $master]} continue
  list [$inst getName] $master
}]
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

save_stage scan
