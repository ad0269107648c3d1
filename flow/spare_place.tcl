# ==============================================================================
# spare_place.tcl  Planned spare cells added after global placement
# ==============================================================================

source flow/common.tcl

load_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

set plan_file $env(SPARE_PLAN)
set areas  {}
set plan   {}
set clocks {}
set in [open $plan_file]
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    area  { dict lappend areas [lindex $words 1] [lrange $words 2 6] }
    cell  { dict lappend plan [lindex $words 1] [lindex $words 2] [lindex $words 3] }
    clock { dict lappend clocks [lindex $words 1] [lindex $words 2] [lindex $words 3] }
    region - free {}
    default { error "unknown record in $plan_file: $line" }
  }
}
close $in

# The first base build has no plan yet and passes the placement on as it is.
if {![dict size $plan]} {
  puts "Spares: $plan_file holds no cells, placement saved unchanged"
  save_stage spare_place
  exit
}

# ------------------------------------------------------------------------------
# Plan checks
# ------------------------------------------------------------------------------

# Masters
set tie_masters {tielo sg13g2_tielo tiehi sg13g2_tiehi}
set tie_outputs {tielo L_LO tiehi L_HI}

foreach master [concat [dict values $tie_masters] \
                       [lmap {master count} [concat {*}[dict values $plan]] {set master}]] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare type $master is not in the cell library"
  }
}

set flop_types [lsort -unique [lmap {master count} [concat {*}[dict values $plan]] {
  if {![[$db findMaster $master] isSequential]} continue
  set master
}]]
foreach master $flop_types {
  foreach pin {CLK D RESET_B SCD SCE} {
    if {[[$db findMaster $master] findMTerm $pin] eq "NULL"} {
      error "spare flop type $master has no pin $pin"
    }
  }
}

# Boxes and shares
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
dict for {region records} $areas {
  set shares 0.0
  foreach record $records {
    lassign [lmap value [lrange $record 0 3] {dbu $value}] x0 y0 x1 y1
    if {$x0 >= $x1 || $y0 >= $y1 || $x0 < [$core xMin] || $y0 < [$core yMin] ||
        $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "box [lrange $record 0 3] of region $region is not inside the core"
    }
    set shares [expr {$shares + [lindex $record 4]}]
  }
  if {abs($shares - 1.0) > 0.001} {
    error "shares of region $region add up to $shares"
  }
}

# Flops and their clocks
dict for {region counts} $plan {
  set flops [tcl::mathop::+ 0 {*}[lmap {master count} $counts {
    if {$master ni $flop_types} continue
    set count
  }]]
  set clocked 0
  if {[dict exists $clocks $region]} {
    foreach {domain count} [dict get $clocks $region] {
      if {[$block findBTerm $domain] eq "NULL"} {
        error "clock $domain of region $region is no port"
      }
      incr clocked $count
    }
  }
  if {$flops != $clocked} {
    error "region $region plans $flops spare flops and clocks $clocked"
  }
}

set spread [lmap region [dict keys $plan] {
  if {[dict exists $areas $region]} continue
  set region
}]
if {[llength $spread] > 1} {
  error "regions $spread have no boxes, and only one can spread over the core"
}

# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------

# Points keep 10 um clear of the memory keep-outs: the rows end at the
# keep-out, and a spare at its edge would be legalised far from its point.
set keepout_margin [dbu 10.0]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {($halo eq "NULL" ? [dbu $macro_halo] : [$halo xMin]) + $keepout_margin}]
  lappend blocked [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# Hard blockages
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc free_point {x y skip} {
  foreach box [concat $::blocked $skip] {
    if {[inside $x $y $box]} {
      return 0
    }
  }
  return [inside $x $y $::core_box]
}

# ------------------------------------------------------------------------------
# Logic density
# ------------------------------------------------------------------------------

# The spread region takes only points with placed logic around them, so its
# spares stay out of the empty corners. A point needs a quarter of the cells
# that the mean density of the rows puts in a 70 um square around it.
set logic_reach [dbu 30.0]
set logic_share 0.25
set bin_size    [expr {$logic_reach / 3}]

# Cells by bin of 10 um
set bins {}
set logic_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict incr bins [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin_size}] \
                       [expr {([$box yMin] + [$box yMax]) / 2 / $bin_size}]]
  incr logic_count
}

# Mean density over the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set least_logic [expr {$logic_share * $logic_count / $row_area * pow(7 * $bin_size, 2)}]
puts [format "Spares: %d logic cells, %.0f or more in a window of %.0f um for the spread region" \
  $logic_count $least_logic [um [expr {7 * $bin_size}]]]

proc logic_near {x y} {
  set column [expr {$x / $::bin_size}]
  set row [expr {$y / $::bin_size}]
  set count 0
  for {set i -3} {$i <= 3} {incr i} {
    for {set j -3} {$j <= 3} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {[dict exists $::bins $key]} {
        incr count [dict get $::bins $key]
      }
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------

# COUNT points of a square grid over BOX, off the blocked boxes and those in
# SKIP, evenly taken in rows. The pitch shrinks until enough points are free,
# down to two rows.
set least_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc grid_points {box count skip need_logic} {
  lassign $box x0 y0 x1 y1
  set step [expr {max(sqrt(double($x1 - $x0) * ($y1 - $y0) / $count), $::least_pitch)}]
  while {1} {
    set points {}
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
        set x_point [expr {round($x)}]
        set y_point [expr {round($y)}]
        if {![free_point $x_point $y_point $skip]} continue
        if {$need_logic && [logic_near $x_point $y_point] < $::least_logic} continue
        lappend points [list $x_point $y_point]
      }
    }
    if {[llength $points] >= $count} break
    if {$step <= $::least_pitch} {
      error "only [llength $points] grid points for $count spares in [lmap value $box {um $value}] um"
    }
    set step [expr {max($step * 0.9, $::least_pitch)}]
  }
  set total [llength $points]
  set taken {}
  for {set index 0} {$index < $count} {incr index} {
    lappend taken [lindex $points [expr {int($index * double($total) / $count)}]]
  }
  puts [format "Spares: %4d points at %.1f um pitch in %s um" $count [um $step] [lmap value $box {um $value}]]
  return $taken
}

# Each type is spread evenly along the list, so that every part of a box
# holds the whole mix.
proc interleave {counts} {
  set keyed {}
  set rank 0
  foreach {item count} $counts {
    for {set index 0} {$index < $count} {incr index} {
      lappend keyed [list [expr {($index + 0.5) / $count}] $rank $item]
    }
    incr rank
  }
  lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set area_boxes {}
dict for {region records} $areas {
  foreach record $records {
    lappend area_boxes [lmap value [lrange $record 0 3] {dbu $value}]
  }
}

set spares      {}
set spare_flops {}
dict for {region counts} $plan {
  set order [interleave $counts]

  # Points by box share, or over the core for the spread region
  set points {}
  if {[dict exists $areas $region]} {
    set records [dict get $areas $region]
    set left [llength $order]
    foreach record $records {
      set box [lmap value [lrange $record 0 3] {dbu $value}]
      set count [expr {$record eq [lindex $records end] ? $left : round([lindex $record 4] * [llength $order])}]
      set left [expr {$left - $count}]
      lappend points {*}[grid_points $box $count {} 0]
    }
  } else {
    set points [grid_points $core_box [llength $order] $area_boxes 1]
  }

  # Cells at their points, flops given their clocks in turn
  set domains {}
  if {[dict exists $clocks $region]} {
    set domains [interleave [dict get $clocks $region]]
  }

  set number 0
  foreach master $order point $points {
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell spare_${region}_$number]
    lassign $point x y
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$master in $flop_types} {
      set domains [lassign $domains domain]
      lappend spare_flops [list $inst $region $domain]
    }
    lappend spares [list $inst $region]
    incr number
  }
}

# ------------------------------------------------------------------------------
# Clock and scan enable of the spare flops
# ------------------------------------------------------------------------------

# Each spare flop sits on its clock's port net, as every register does before
# the tree is built. Scan enable already runs through a buffer tree, so
# SCE joins the net of the nearest scan flop; the chain stage threads SCD.
set scan_flops {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
  lappend scan_flops [list {*}[$inst getLocation] [$enable getNet]]
}
if {![llength $scan_flops]} {
  error "no scan flop has its SCE on a net"
}

# Clock, and SCE of the nearest scan flop
foreach record $spare_flops {
  lassign $record inst region domain
  [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
  lassign [$inst getLocation] x y
  set best_distance Inf
  foreach flop $scan_flops {
    lassign $flop fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  [$inst findITerm SCE] connect $best_net
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# Gate and diode inputs and flop D are tied low, flop resets high. CLK, SCE
# and SCD are wired elsewhere.
proc tie_pins {inst} {
  set master [[$inst getMaster] getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {$master ni $::flop_types} {
      lappend pins [list $iterm tielo]
    } elseif {$pin eq "D"} {
      lappend pins [list $iterm tielo]
    } elseif {$pin eq "RESET_B"} {
      lappend pins [list $iterm tiehi]
    }
  }
  return $pins
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tied pins by region
set by_region {}
foreach record $spares {
  lassign $record inst region
  foreach pin [tie_pins $inst] {
    dict lappend by_region $region [list {*}$pin {*}[centre $inst]]
  }
}

# Pins are taken in bands of half the span and along each band. One tie
# takes at most six pins, leaving two of the library's fanout of eight for
# cells that a later change frees, and the pins of one tie fit a box whose
# width and height add up to no more than the span.
set tie_load  [expr {$tie_fanout - 2}]
set tie_reach [dbu $tie_span]
set band      [expr {$tie_reach / 2}]

proc spread {group} {
  set xs [lmap pin $group {lindex $pin 2}]
  set ys [lmap pin $group {lindex $pin 3}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set ties      {}
set tie_count 0
set tie_nets  {}
dict for {region pins} $by_region {
  foreach level {tielo tiehi} {
    set level_pins [lmap pin $pins {
      if {[lindex $pin 1] ne $level} continue
      list {*}$pin [expr {[lindex $pin 3] / $band}]
    }]
    set level_pins [lsort -integer -index 4 [lsort -integer -index 2 $level_pins]]

    # Groups of pins
    set groups {}
    set group {}
    foreach pin $level_pins {
      if {[llength $group] && ([llength $group] >= $tie_load || [lindex $pin 4] != [lindex $group end 4] ||
                               [spread [concat $group [list $pin]]] > $tie_reach)} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    if {[llength $group]} {
      lappend groups $group
    }

    # One tie at the centre of each group
    set cell [$db findMaster [dict get $tie_masters $level]]
    foreach group $groups {
      set tie [odb::dbInst_create $block $cell spare_${region}_tie_$tie_count]
      set net [odb::dbNet_create $block spare_${region}_tie_${tie_count}_$level]
      [$tie findITerm [dict get $tie_outputs $level]] connect $net
      foreach pin $group {
        [lindex $pin 0] connect $net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 3}]] / [llength $group]}]
      $tie setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
      $tie setPlacementStatus PLACED
      lappend ties [list $tie $region $level]
      dict set tie_nets [$net getName] [llength $group]
      incr tie_count
    }
  }
}

# ------------------------------------------------------------------------------
# Protection from repair
# ------------------------------------------------------------------------------

# Gates, diodes and ties keep their cell through every later repair. The
# spare flops stay unmarked, because the clock tree must be free to move
# their CLK pins onto its leaves.
set kept [lmap record [concat $spares $ties] {
  set inst [lindex $record 0]
  if {[[$inst getMaster] getName] in $flop_types} continue
  $inst getName
}]
set_dont_touch [get_cells $kept]

# ------------------------------------------------------------------------------
# Checks and counts
# ------------------------------------------------------------------------------

# The chain stage finds scan flops by clock, so each spare flop must be a
# register of its own clock.
set registers {}
foreach domain [lsort -unique [lmap record $spare_flops {lindex $record 2}]] {
  foreach cell [all_registers -clock $domain -edge_triggered -cells] {
    dict set registers [get_full_name $cell] $domain
  }
}
foreach record $spare_flops {
  lassign $record inst region domain
  set name [$inst getName]
  if {![dict exists $registers $name] || [dict get $registers $name] ne $domain} {
    error "spare flop $name is no register of $domain"
  }
}

# Open inputs
foreach record $spares {
  lassign $record inst region
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} continue
    if {[$iterm getNet] eq "NULL"} {
      error "spare input [$inst getName]/$pin is open"
    }
  }
}

# Marks
set unmarked [llength [lmap name $kept {
  if {[[$block findInst $name] isDoNotTouch]} continue
  set name
}]]
if {$unmarked} {
  error "$unmarked spare gates or ties are not dont_touch"
}

check_supplies

# Counts by region and type
set by_type {}
foreach record $spares {
  lassign $record inst region
  dict incr by_type [list $region [[$inst getMaster] getName]]
}
set regions [dict keys $plan]
puts [format "Spares: %-22s %s" type [join [lmap region $regions {format %6s $region}] ""]]
foreach master [lsort -unique [lmap key [dict keys $by_type] {lindex $key 1}]] {
  set row [lmap region $regions {
    format %6d [expr {[dict exists $by_type [list $region $master]] ? [dict get $by_type [list $region $master]] : 0}]
  }]
  puts [format "Spares: %-22s %s" $master [join $row ""]]
}
set totals [lmap region $regions {
  format %6d [llength [lsearch -all -exact -index 1 $spares $region]]
}]
puts [format "Spares: %-22s %s" total [join $totals ""]]

# Flops by clock and ties by level
set by_clock {}
foreach record $spare_flops {
  dict incr by_clock [lrange $record 1 2]
}
dict for {key count} $by_clock {
  lassign $key region domain
  puts [format "Spares: region %s, %3d flops on %s" $region $count $domain]
}
foreach region $regions {
  foreach level {tielo tiehi} {
    set count [llength [lmap record $ties {
      if {[lindex $record 1] ne $region || [lindex $record 2] ne $level} continue
      set record
    }]]
    puts [format "Spares: region %s, %3d %s cells" $region $count $level]
  }
}
puts [format "Spares: %d spares, %d flops, %d tie cells with %d pins, at most %d on one, %d cells dont_touch" \
  [llength $spares] [llength $spare_flops] $tie_count [tcl::mathop::+ {*}[dict values $tie_nets]] \
  [tcl::mathfunc::max 0 {*}[dict values $tie_nets]] [llength $kept]]

save_stage spare_place
