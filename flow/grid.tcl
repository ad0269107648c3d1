# ==============================================================================
# grid.tcl  Power grid of the cells and the memories
# ==============================================================================

source flow/common.tcl

load_stage scan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins; TopMetal2 is left to the
# chip. The rails join TopMetal1 by via stacks where they cross.
define_pdn_grid -name cell_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid cell_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid cell_grid -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid cell_grid -layers {Metal1 TopMetal1}

# The Metal5 straps join TopMetal1 only, since vias from a rail to a Metal5
# strap above it would run the rail's length and close Metal2 to Metal4. In
# the rails' own grid the router of the grid would look for such vias and
# stop on the bands between straps (PDN-0179), so they form a grid of their
# own.
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width $core_strap_width \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------

# The memories' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps at a pitch below the shortest pin (19 um of VDDARRAY!) cross every
# pin and reach the TopMetal1 straps above.
define_pdn_grid -name memory_grid -macro -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid memory_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Every Metal4 supply pin of every memory lands on a Metal4-Metal5 via.
set block [ord::get_db_block]
set landings {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      lappend landings [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set pins 0
set unreached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set transform [$inst getTransform]
  set outline [[$inst getBBox] getBox]
  set near [lmap landing $landings {
    lassign $landing net_name x1 y1 x2 y2
    if {$x2 < [$outline xMin] || $x1 > [$outline xMax] || $y2 < [$outline yMin] || $y1 > [$outline yMax]} continue
    set landing
  }]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net_name [[$iterm getNet] getName]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} continue
        set pin [odb::Rect]
        $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $pin
        incr pins
        set reached 0
        foreach landing $near {
          lassign $landing via_net x1 y1 x2 y2
          if {$via_net eq $net_name && $x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          incr unreached
          puts "Grid: [$inst getName] [$mterm getName] at [um [$pin xMin]] [um [$pin yMin]] has no via"
        }
      }
    }
  }
}
check_supplies

puts "Grid: $pins memory supply pin shapes, $unreached without a via"
if {$unreached} {
  error "$unreached memory supply pins are not joined to the grid"
}

save_stage grid
