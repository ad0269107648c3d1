# ==============================================================================
# floorplan.tcl  Outline, memories, keep-outs and pins
# ==============================================================================

source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_timing_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints
source $rc_settings

set db [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Memories by role
# ------------------------------------------------------------------------------

set memories [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]

proc memories_named {pattern} {
  set found [lmap inst $::memories {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]
  lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set banks    [memories_named *u_bank_*]
set coarse   [memories_named *u_coarse*]
set currents [memories_named *u_current_*]
set aboves   [memories_named *u_above_*]
if {[llength $banks] != 8 || [llength $coarse] != 1 || [llength $currents] != 2
    || [llength $aboves] != 2 || [llength $memories] != 13} {
  error "floorplan expects 8 banks, 1 coarse, 2 current and 2 above-row memories"
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

lassign [size_of [lindex $banks 0]]    bank_width bank_height
lassign [size_of [lindex $coarse 0]]   coarse_width coarse_height
lassign [size_of [lindex $currents 0]] current_width current_height
lassign [size_of [lindex $aboves 0]]   above_width above_height

# ------------------------------------------------------------------------------
# Constant memory pins
# ------------------------------------------------------------------------------

proc is_clock_pin {iterm} {
  string match *CLK [[$iterm getMTerm] getName]
}

# Signal pins of a memory that logic drives or reads.
proc live_pins {inst} {
  set live 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [is_clock_pin $iterm]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[constant_of $net] ne ""} continue
    incr live
  }
  return $live
}

# ------------------------------------------------------------------------------
# Bank channel height from the pin count
# ------------------------------------------------------------------------------

# Every live pin of a facing pair leaves its channel as one horizontal wire
# through a mouth. The channel gets enough horizontal tracks for these wires
# to take no more than channel_share of them, after the global router's
# adjustments and the Metal5 straps.
set tracks_per_micron 0.0
foreach layer [[$db getTech] getLayers] {
  set layer_name [$layer getName]
  if {![dict exists $layer_adjustments $layer_name] || [$layer getDirection] ne "HORIZONTAL"} continue
  set share [expr {1.0 - [dict get $layer_adjustments $layer_name]}]
  if {$layer_name eq "Metal5"} {
    set share [expr {$share - $core_strap_width / $core_strap_pitch}]
  }
  set tracks_per_micron [expr {$tracks_per_micron + $share / [lindex [dict get $track_pitches $layer_name] 1]}]
}

set channel_pins 0
foreach {lower upper} $banks {
  set channel_pins [expr {max($channel_pins, [live_pins $lower] + [live_pins $upper])}]
}
set channel_rows [expr {ceil($channel_pins / ($tracks_per_micron * $channel_share))}]
set bank_channel [expr {max($least_channel, 2 * $macro_halo + $channel_rows)}]
puts [format "Floorplan: %d live pins a bank channel, %.2f horizontal tracks a micron, channel %.1f um" \
  $channel_pins $tracks_per_micron $bank_channel]

# ------------------------------------------------------------------------------
# Outline from the netlist's area
# ------------------------------------------------------------------------------

# Flops are counted at their scan twin's area, since the swap follows the
# floorplan.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}

# The memory rows and the bank stacks set the least outline.
set north_height [expr {max($coarse_height, $above_height)}]
set stack_height [expr {4 * $bank_height + 2 * $bank_channel + $bank_gap}]
set least_width [expr {max($coarse_width + 2 * $above_width + 2 * $macro_spacing,
                           2 * $current_width + $south_window,
                           2 * ($bank_width + $stack_inset) + $south_window)}]
set least_height [expr {$north_height + $stack_height + $current_height + 4 * $macro_halo}]

set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set sites $core_sites
set rows $core_rows
if {$sites * $site_width < $least_width || $rows * $row_height < $least_height} {
  error "Floorplan: the memories need a core of at least [format %.1f $least_width] x [format %.1f $least_height] um"
}

puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, memories %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, %d rows of %d sites, utilization %.3f" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites \
  [expr {($cell_area + $scan_growth + $macro_area) / ($sites * $site_width * $rows * $row_height)}]]

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site CoreSite

dict for {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset 0 -y_offset 0
}
align_tracks

set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2}]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

proc place_memory {inst x y orientation} {
  set grid [expr {double([[[ord::get_db] getTech] getManufacturingGrid]) / [dbu 1]}]
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [dbu $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# North edge: both above-row memories in the north-east corner, the coarse
# memory to their west, all in R0 with their pins facing the north band.
set x [expr {$core_right - $above_width}]
foreach inst [lreverse $aboves] {
  place_memory $inst $x [expr {$core_top - $above_height}] R0
  set x [expr {$x - $macro_spacing - $above_width}]
}
set x [expr {$x + $above_width - $coarse_width}]
place_memory [lindex $coarse 0] $x [expr {$core_top - $coarse_height}] R0

# South edge: both current memories in MX, pins facing north, either side of
# the south-centre pin window.
place_memory [lindex $currents 0] [expr {$core_centre - $south_window / 2 - $current_width}] $core_bottom MX
place_memory [lindex $currents 1] [expr {$core_centre + $south_window / 2}] $core_bottom MX

# Window banks: two stacks of four at the west and east ends of the middle
# band, centred between the memory rows. In each stack a lower bank in MX and
# an upper bank in R0 face each other across a channel; the two pairs stand
# back to back. The stacks stand off the core edge so that each channel
# opens at both ends and the west pins reach the channels on Metal2 and
# Metal4.
set band_bottom [expr {$core_bottom + $current_height + $macro_halo}]
set band_top [expr {$core_top - $north_height - $macro_halo}]
set stack_bottom [expr {$band_bottom + ($band_top - $band_bottom - $stack_height) / 2}]
set stack_top [expr {$stack_bottom + $stack_height}]
set pair_offsets [list 0.0 [expr {$bank_height + $bank_channel}] \
                       [expr {2 * $bank_height + $bank_channel + $bank_gap}] \
                       [expr {3 * $bank_height + 2 * $bank_channel + $bank_gap}]]
set stacks [list [lrange $banks 0 3] [expr {$core_left + $stack_inset}] \
                [lrange $banks 4 7] [expr {$core_right - $stack_inset - $bank_width}]]

foreach {stack x} $stacks {
  foreach inst $stack offset $pair_offsets orientation {MX R0 MX R0} {
    place_memory $inst $x [expr {$stack_bottom + $offset}] $orientation
  }

  # The gap between the pairs takes no cells. The channels get no density
  # limit: the detailed placer clears a partly blocked area of every cell,
  # the registers at the memory pins included.
  set gap_bottom [expr {$stack_bottom + [lindex $pair_offsets 1] + $bank_height}]
  create_blockage -region [list $x $gap_bottom [expr {$x + $bank_width}] [expr {$gap_bottom + $bank_gap}]]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row_width

# Every memory lies inside the core, on the grid, and clear of the others.
set grid [[$db getTech] getManufacturingGrid]
foreach inst $memories {
  set box [[$inst getBBox] getBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "memory [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "memory [$inst getName] is off the manufacturing grid"
  }
  foreach other $memories {
    if {$other ne $inst && [$box overlaps [[$other getBBox] getBox]]} {
      error "memories [$inst getName] and [$other getName] overlap"
    }
  }
}

# ------------------------------------------------------------------------------
# Tie cells of the memories
# ------------------------------------------------------------------------------

# Bit masks, BIST inputs, unused write data and the delay selects are
# constant. Neighbouring pins of one value share a tie cell up to the
# library's fanout limit, in place of a cell a pin, and the tie nets are
# kept whole through the later repairs.
set tie_cells [dict create 0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}]
set ties 0
set tied 0
foreach inst $memories {
  set outline [$inst getBBox]
  set middle [expr {([$outline yMin] + [$outline yMax]) / 2}]
  foreach value {0 1} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[constant_of $net] ne $value} continue
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm]
    }
    set pins [lsort -integer -index 0 $pins]

    set groups {}
    set group {}
    foreach pin $pins {
      if {[llength $group] == $tie_fanout
          || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > [dbu $tie_span])} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    if {[llength $group]} {
      lappend groups $group
    }

    lassign [dict get $tie_cells $value] tie_master tie_port
    foreach group $groups {
      set name "[$inst getName]_tie${value}_$ties"
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] $name]
      set net [odb::dbNet_create $block "[$inst getName]_constant${value}_$ties"]
      [$tie findITerm $tie_port] connect $net
      set x 0
      foreach pin $group {
        lassign $pin pin_x pin_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $pin_x
        incr tied
      }
      set x [expr {$x / [llength $group]}]
      set y [lindex $group 0 1]
      if {$y < $middle} {
        set y [expr {$y - [dbu [expr {$macro_halo + 2 * $row_height}]]}]
      } else {
        set y [expr {$y + [dbu [expr {$macro_halo + $row_height}]]}]
      }
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $net setDoNotTouch 1
      incr ties
    }
  }
}

# Buffers and inverters of the old tie trees that now drive nothing.
set removed [sweep_idle_buffers]
puts "Floorplan: $tied memory pins on $ties tie cells, $removed idle buffers removed"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each pin goes where the pin table of the integration notes puts it, as a
# shape on the die edge. The table gives the position along the edge in the
# die's own coordinates.
source $build_dir/floorplan/pin_places.tcl

set tech [$db getTech]
set edge_west  [$die xMin]
set edge_south [$die yMin]
set edge_east  [$die xMax]
set width [dbu $pin_width]
set depth [dbu $pin_depth]

foreach place $pin_places {
  lassign $place name side layer_name position
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Floorplan: the pin table names $name, which the netlist lacks"
  }
  set layer [$tech findLayer $layer_name]
  set along [dbu $position]
  set pin [odb::dbBPin_create $bterm]
  switch $side {
    west  { odb::dbBox_create $pin $layer $edge_west [expr {$along - $width / 2}] \
              [expr {$edge_west + $depth}] [expr {$along + $width / 2}] }
    east  { odb::dbBox_create $pin $layer [expr {$edge_east - $depth}] [expr {$along - $width / 2}] \
              $edge_east [expr {$along + $width / 2}] }
    south { odb::dbBox_create $pin $layer [expr {$along - $width / 2}] $edge_south \
              [expr {$along + $width / 2}] [expr {$edge_south + $depth}] }
    default { error "Floorplan: no pins on the $side side" }
  }
  $pin setPlacementStatus PLACED
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "Floorplan: no place in the pin table for [join $unplaced {, }]"
}
puts "Floorplan: [llength $pin_places] pins placed from the pin table"

save_stage floorplan
