# ==============================================================================
# spare_revision.tcl  Metal-only revision on the spare cells of a layout
# ==============================================================================

# The edit list in REVISION_DIR/layout (scripts/spare_patch.py) is carried
# out on the routed layout of START_DIR by rewiring its spare cells. No cell
# is added, removed or moved and the fill stays, so every base layer is kept.

source flow/common.tcl
source flow/eco_trace.tcl

set revision_dir $env(REVISION_DIR)
set start_dir    $env(START_DIR)
set stage_dir    $revision_dir/final
set reports      $stage_dir
file mkdir $stage_dir

set ::clock_tree_built 1
read_corner_views
read_db $start_dir/$design.odb
read_constraints
source $rc_settings
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The base holds its spares and ties dont_touch against its own repairs.
# Rewiring them is this stage's work, and no repair runs here.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
lift_synchronizer_links

run_hook open_edits

# ------------------------------------------------------------------------------
# Spares and tie nets
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A pin's own place: a memory's pins lie far from its origin.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

proc centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# Tie nets by level, with their driver's place
set tie_nets {tielo {} tiehi {}}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set master [[[$driver getInst] getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} {
    dict set tie_nets [string range $master 7 end] [$net getName] [[$driver getInst] getLocation]
  }
}

proc is_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  expr {[dict exists $::tie_nets tielo [$net getName]] || [dict exists $::tie_nets tiehi [$net getName]]}
}

# A spare is free while its gate inputs, or a flop's D, are tied.
proc is_free {inst} {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin ne "D"} continue
    if {![is_tied $iterm]} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]]} continue
  if {[is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# The nearest spare tie net of a level with room under the fanout limit
proc tie_to {iterm level} {
  set here [[$iterm getInst] getLocation]
  set best ""
  set best_distance Inf
  dict for {name location} [dict get $::tie_nets $level] {
    if {![string match spare_* $name]} continue
    set net [[ord::get_db_block] findNet $name]
    if {[llength [sinks_of $net]] >= $::tie_fanout} continue
    set d [distance $here $location]
    if {$d < $best_distance} {
      set best_distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    error "no $level net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm disconnect
  $iterm connect $best
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc join_pin {iterm name} {
  if {$name in {tielo tiehi}} {
    tie_to $iterm $name
    return
  }
  $iterm disconnect
  $iterm connect [net_named $name]
}

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

set cells {}
set inverted {}
set flops {}
set freed {}
set pins {}
set in [open $revision_dir/layout/edits.txt]
foreach line [split [read $in] \n] {
  if {[string trim $line] eq ""} continue
  switch -- [lindex $line 0] {
    cell  { lappend cells [lrange $line 1 end] }
    flop  { lappend flops [lrange $line 1 end] }
    free  { lappend freed [lrange $line 1 end] }
    pin   { lappend pins [lrange $line 1 end] }
    reuse { lappend pins [lrange $line 1 end] }
    reuse_inverted { lappend inverted [lrange $line 1 end] }
    default { error "unknown edit: $line" }
  }
}
close $in

# ------------------------------------------------------------------------------
# New registers on spare flops
# ------------------------------------------------------------------------------

set report [open $reports/spares_used.rpt w]

foreach record $flops {
  lassign $record name master x y conns
  set here [list [dbu $x] [dbu $y]]
  set clock_net [$block findNet [dict get $conns CLK]]
  set domain [lindex [clock_root [lindex [sinks_of $clock_net] 0]] 0]

  set best ""
  set best_distance Inf
  foreach spare [dict get $free $master] {
    set spare_domain [lindex [clock_root [$spare findITerm CLK]] 0]
    if {$spare_domain ne $domain} continue
    set d [distance $here [$spare getLocation]]
    if {$d < $best_distance} {
      set best_distance $d
      set best $spare
    }
  }
  if {$best eq ""} {
    error "no free spare flop of $domain for $name"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]

  # The output net takes the register's name; it already carries the chain.
  regsub {\$_[A-Z0-9_]+_ ?$} $name {} stem
  [[$best findITerm Q] getNet] rename $stem
  join_pin [$best findITerm D] [dict get $conns D]
  set reset [dict get $conns RESET_B]
  set reset_place "tied high"
  if {$reset ne "tiehi"} {
    join_pin [$best findITerm RESET_B] $reset
    set reset_place [attach_nearest [$best findITerm RESET_B]]
  }
  puts $report [format "register %s on %s (%s), %.1f um from the update's place; reset %s" \
    $name [$best getName] $domain [um $best_distance] $reset_place]
}

# ------------------------------------------------------------------------------
# Gates on spare cells
# ------------------------------------------------------------------------------

# Each gate wants the middle of the cells on its nets that the layout already
# holds; a gate whose nets are all new takes the mean of its neighbours'.
set wanted {}
set neighbours {}
foreach record $cells {
  lassign $record id master conns
  set xs {}
  set ys {}
  foreach {pin name} $conns {
    if {$name in {tielo tiehi}} continue
    dict lappend neighbours $name $id
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 16} continue
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs]} {
    dict set wanted $id [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                              [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach record $cells {
    lassign $record id master conns
    if {[dict exists $wanted $id]} continue
    set xs {}
    set ys {}
    foreach {pin name} $conns {
      if {![dict exists $neighbours $name]} continue
      foreach other [dict get $neighbours $name] {
        if {[dict exists $wanted $other]} {
          lappend xs [lindex [dict get $wanted $other] 0]
          lappend ys [lindex [dict get $wanted $other] 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set wanted $id [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

set bound {}
set wanted_distance {}
foreach record $cells {
  lassign $record id master conns
  if {![dict exists $wanted $id]} {
    error "patch cell $id ($master) has no place to go by"
  }
  set here [dict get $wanted $id]
  set best ""
  set best_distance Inf
  foreach spare [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    set d [distance $here [$spare getLocation]]
    if {$d < $best_distance} {
      set best_distance $d
      set best $spare
    }
  }
  if {$best eq ""} {
    error "no free spare $master for patch cell $id"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  foreach {pin name} $conns {
    join_pin [$best findITerm $pin] $name
  }
  dict set bound $id $best
}

# ------------------------------------------------------------------------------
# Shorter wires
# ------------------------------------------------------------------------------

# Nearest-first binding leaves chains of gates that zigzag between spares.
# Each gate moves to the free spare of its type among the nearest that gives
# its nets the least total span, in passes until none moves.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc gate_span {inst} {
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || [is_tied $iterm]} continue
    if {[llength [$net getITerms]] > 24} continue
    set total [expr {$total + [net_span $net]}]
  }
  return $total
}

# Moves the connections of a bound gate onto a free spare of its type and
# ties the gate it leaves.
proc rebind {from to} {
  foreach iterm [$from getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set other [$to findITerm [[$iterm getMTerm] getName]]
    $other disconnect
    if {$net ne "NULL"} {
      $iterm disconnect
      $other connect $net
    }
    if {[$iterm isInputSignal]} {
      tie_to $iterm tielo
    }
  }
}

set moves 0
for {set pass 0} {$pass < 6} {incr pass} {
  set moved_now 0
  dict for {id gate} $bound {
    set master [[$gate getMaster] getName]
    set here [$gate getLocation]
    set nearest [lsort -real -index 0 [lmap spare [dict get $free $master] {
      list [distance $here [$spare getLocation]] $spare
    }]]
    set best $gate
    set best_span [gate_span $gate]
    foreach candidate [lrange $nearest 0 11] {
      set spare [lindex $candidate 1]
      rebind $gate $spare
      set span [gate_span $spare]
      rebind $spare $gate
      if {$span < $best_span} {
        set best_span $span
        set best $spare
      }
    }
    if {$best ne $gate} {
      rebind $gate $best
      dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
      dict lappend free $master $gate
      dict set bound $id $best
      incr moved_now
    }
  }
  incr moves $moved_now
  if {!$moved_now} break
}
puts "spare_revision: $moves gate moves to shorten wires in $pass passes"
foreach record $cells {
  lassign $record id master conns
  set gate [dict get $bound $id]
  puts $report [format "gate %s %s on %s, %.1f um from its wanted place" $id $master [$gate getName] \
    [um [distance [dict get $wanted $id] [$gate getLocation]]]]
}

# ------------------------------------------------------------------------------
# Cells that the change frees
# ------------------------------------------------------------------------------

# They stay in place with their inputs tied and their outputs open, and
# count as spares left. The loads that each one reached, through the other
# freed cells, are kept, so that a freed buffer can serve its old loads
# again in the trees below.
set freed_names [lmap record $freed {lindex $record 0}]
set home {}
proc reached {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [sinks_of [$iterm getNet]] {
      set other [$sink getInst]
      if {[$other getName] in $::freed_names} {
        lappend loads {*}[reached $other]
      } else {
        lappend loads "[$other getName]/[[$sink getMTerm] getName]"
      }
    }
  }
  return $loads
}
foreach name $freed_names {
  dict set home $name [reached [$block findInst $name]]
}

foreach record $freed {
  lassign $record name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "freed cell $name ($master) is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      tie_to $iterm tielo
    } else {
      $iterm disconnect
    }
  }
  puts $report "freed $name $master"
}

# ------------------------------------------------------------------------------
# Pins of kept cells
# ------------------------------------------------------------------------------

# Besides the update's own, a buffer tree that the update removes but that
# can serve its loads on the new net again is kept, and its first cells take
# the new net (scripts/spare_patch.py, reuse records).

# A kept tree whose loads see the old net inverted takes the new net through
# a free spare inverter, one for each net, beside the trees' first cells.
set by_net {}
foreach record $inverted {
  lassign $record name pin net
  dict lappend by_net $net [list $name $pin]
}
dict for {net members} $by_net {
  set firsts [lmap member $members {[$block findInst [lindex $member 0]] findITerm [lindex $member 1]}]
  set here [centre $firsts]
  set best ""
  set best_distance Inf
  foreach spare [dict get $free sg13g2_inv_1] {
    set d [distance $here [$spare getLocation]]
    if {$d < $best_distance} {
      set best_distance $d
      set best $spare
    }
  }
  dict set free sg13g2_inv_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_inv_1] $best]
  join_pin [$best findITerm A] $net
  join_pin [$best findITerm Y] ${net}_inverted
  foreach member $members {
    lappend pins [list {*}$member ${net}_inverted]
  }
  puts $report [format "inverter %s for the kept trees of %s, %.1f um from their first cells" [$best getName] $net \
    [um $best_distance]]
}

foreach record $pins {
  lassign $record name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name of a reconnected pin is not in the layout"
  }
  join_pin [$inst findITerm $pin] $net
  puts $report "pin $name/$pin on $net"
}
close $report

# ------------------------------------------------------------------------------
# Taps on buffer trees
# ------------------------------------------------------------------------------

# The update may take a signal from a far leaf of the base's buffer tree,
# such as the row address inverted at the east bank stack, which then
# drives a long wire to the spare from a small cell. Such an input goes to
# the point of the tree nearest the spare, up towards the tree's root, with
# a free spare inverter where the parity differs.
set tap_limit [dbu 250]
set tap_report [open $reports/spare_taps.rpt w]

proc tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc free_inverter {place} {
  set best ""
  set best_distance Inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_inv_1" || ![is_free $inst]} continue
    set d [distance $place [$inst getLocation]]
    if {$d < $best_distance} {
      set best_distance $d
      set best $inst
    }
  }
  return $best
}

set retapped 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]] || [is_free $inst]} continue
  set here [$inst getLocation]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [is_tied $iterm]} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || [string match spare_* [[$driver getInst] getName]]} continue
    set cell [$driver getInst]
    set best_distance [distance $here [$cell getLocation]]
    if {$best_distance <= $tap_limit} continue

    # Up the tree, through buffers and inverters of the base
    set best_net ""
    set parity 0
    while {[tree_cell $cell]} {
      incr parity [string match *inv* [[$cell getMaster] getName]]
      set net [[$cell findITerm A] getNet]
      set upper [driver_of $net]
      if {$upper eq ""} break
      set d [distance $here [[$upper getInst] getLocation]]
      if {$d < $best_distance - [dbu 50]} {
        set best_distance $d
        set best_net $net
        set best_parity [expr {$parity % 2}]
      }
      set cell [$upper getInst]
    }
    if {$best_net eq ""} continue

    set old [[$iterm getNet] getName]
    $iterm disconnect
    if {$best_parity} {
      set inverter [free_inverter $here]
      if {$inverter eq ""} {
        error "no free spare inverter for the tap of [$inst getName]"
      }
      set tapped [odb::dbNet_create $block [$best_net getName]_tap_$retapped]
      [$inverter findITerm A] disconnect
      [$inverter findITerm A] connect $best_net
      [$inverter findITerm Y] disconnect
      [$inverter findITerm Y] connect $tapped
      $iterm connect $tapped
      puts $tap_report "[$inst getName]/[[$iterm getMTerm] getName]: $old -> [$best_net getName] through [$inverter getName]"
    } else {
      $iterm connect $best_net
      puts $tap_report "[$inst getName]/[[$iterm getMTerm] getName]: $old -> [$best_net getName]"
    }
    incr retapped
  }
}
close $tap_report
puts "spare_revision: $retapped inputs taken nearer the root of their buffer tree"

# ------------------------------------------------------------------------------
# Buffers for spread nets
# ------------------------------------------------------------------------------

# A spare gate is weak, and the netlist update drops the buffer trees of the
# nets that it drives, such as the row address into both bank stacks. Each
# net of the patch whose pins lie far apart, or whose loads are too many,
# gets a tree of free buffers. Freed cells of the update count as free.
# The smallest buffer was seen to load its output over the capacitance
# limit on a branch of the row address, so it is not taken.
set buffer_masters {sg13g2_buf_4 sg13g2_buf_2}
set spread_limit [dbu 300]

proc free_buffers {} {
  set pool {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::buffer_masters} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {[is_tied $input] && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1)} {
      lappend pool $inst
    }
  }
  return $pool
}

proc take_buffer {place pool_name {loads {}}} {
  upvar $pool_name pool
  set best ""
  set best_distance Inf

  # A freed buffer that reached most of these loads before
  set names [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]
  set best_shared 0
  foreach inst $pool {
    if {![dict exists $::home [$inst getName]]} continue
    set shared 0
    foreach name [dict get $::home [$inst getName]] {
      if {$name in $names} {
        incr shared
      }
    }
    set d [distance $place [$inst getLocation]]
    if {$shared > $best_shared || ($shared && $shared == $best_shared && $d < $best_distance)} {
      set best_shared $shared
      set best_distance $d
      set best $inst
    }
  }

  # Else the nearest, the larger buffer within reach first
  if {$best eq ""} {
    foreach master $::buffer_masters {
      foreach inst $pool {
        if {[[$inst getMaster] getName] ne $master} continue
        set d [distance $place [$inst getLocation]]
        if {$d < $best_distance} {
          set best_distance $d
          set best $inst
        }
      }
      if {$best ne "" && $best_distance < [dbu 150]} break
    }
  }
  if {$best eq ""} {
    error "no free buffer left"
  }
  set pool [lsearch -all -inline -not -exact $pool $best]
  return $best
}

set tree_report [open $reports/spare_buffers.rpt w]
set pool [free_buffers]
set patch_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]] || [is_free $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend patch_nets [$iterm getNet]
    }
  }
}
# Loads are halved along the longer side of their box until each half spans
# under the group limit and holds at most the group size; every half gets a
# buffer beside its middle.
proc span_of {iterms} {
  set xs [lmap sink $iterms {lindex [pin_xy $sink] 0}]
  set ys [lmap sink $iterms {lindex [pin_xy $sink] 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc branch {source sinks name pool_name depth {place ""}} {
  upvar $pool_name pool
  if {$place eq ""} {
    set place [centre $sinks]
  }
  set buffer [take_buffer $place pool $sinks]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  puts $::tree_report [format "%s%s on %s %s, %d loads" [string repeat "  " $depth] $name [$buffer getName] \
    [[$buffer getMaster] getName] [llength $sinks]]
  split_loads $net $sinks pool [expr {$depth + 1}]
}

proc split_loads {net sinks pool_name depth} {
  upvar $pool_name pool
  lassign [span_of $sinks] width height
  if {[llength $sinks] <= $::group_size && $width + $height <= $::group_limit} {
    foreach sink $sinks {
      $sink connect $net
    }
    return
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap sink $sinks {
    list [lindex [pin_xy $sink] $axis] $sink
  }]]
  set half [expr {[llength $ordered] / 2}]
  set index 0
  foreach part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
    branch $net [lmap item $part {lindex $item 1}] [$net getName]_$index pool $depth
    incr index
  }
}

set group_size  6
set group_limit [dbu 250]
set tree_count 0
foreach net $patch_nets {
  set sinks [sinks_of $net]
  lassign [span_of [concat $sinks [list [driver_of $net]]]] width height
  if {[llength $sinks] <= $cts_cluster_size && $width + $height <= $spread_limit} continue
  foreach sink $sinks {
    $sink disconnect
  }
  # The root buffer goes beside the weak gate, to drive the long wires.
  puts $tree_report [$net getName]
  branch $net $sinks [$net getName]_root pool 1 [[[driver_of $net] getInst] getLocation]
  incr tree_count
}
# Nets of the layout that the patch loads over the fanout limit, or whose
# driver is of the smallest size and has a spare load far away: the spare
# loads go behind a free buffer of their own. Where they are far, the
# buffer is a free one within 60 um of the driver, so that the weak driver
# keeps a short wire; with none there, the net is left as it is.
set input_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]] || [is_free $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![is_tied $iterm]} {
      dict set input_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set near_limit [dbu 60]
dict for {name net} $input_nets {
  set sinks [sinks_of $net]
  set spare_sinks [lmap sink $sinks {
    if {![string match spare_* [[$sink getInst] getName]]} continue
    set sink
  }]
  set driver [driver_of $net]
  set far 0
  if {$driver ne "" && [regexp {_1$} [[[$driver getInst] getMaster] getName]]} {
    lassign [span_of [concat $spare_sinks [list $driver]]] width height
    set far [expr {$width + $height > $spread_limit}]
    # Only a free buffer near the driver helps; one far off adds a wire.
    set here [[$driver getInst] getLocation]
    set near [lmap inst $pool {
      if {[distance $here [$inst getLocation]] > $near_limit} continue
      set inst
    }]
    if {![llength $near]} {
      set far 0
    }
  }
  if {[llength $sinks] <= $cts_cluster_size && !$far} continue
  # The new buffer is a load of the net too: where the base's own loads
  # already fill the fanout limit, the ones nearest the spare loads go
  # behind the buffer with them.
  set moved $spare_sinks
  set base_sinks [lmap sink $sinks {
    if {$sink in $spare_sinks} continue
    set sink
  }]
  set excess [expr {[llength $base_sinks] + 1 - $cts_cluster_size}]
  if {$excess > 0} {
    set middle [centre $spare_sinks]
    set nearest [lsort -integer -index 0 [lmap sink $base_sinks {
      list [distance $middle [pin_xy $sink]] $sink
    }]]
    foreach item [lrange $nearest 0 [expr {$excess - 1}]] {
      lappend moved [lindex $item 1]
    }
  }
  foreach sink $moved {
    $sink disconnect
  }
  puts $tree_report "$name: [llength $sinks] loads[expr {$far ? ", spare loads far from the driver" : ""}][expr {$excess > 0 ? ", $excess base loads moved with them" : ""}]"
  branch $net $moved ${name}_spares pool 1 [expr {$far ? [[$driver getInst] getLocation] : ""}]
  incr tree_count
}
close $tree_report
puts "spare_revision: $tree_count spread nets buffered"

# ------------------------------------------------------------------------------
# Larger buffers on long branches
# ------------------------------------------------------------------------------

# A used spare sg13g2_buf_2 whose branch spans over 300 um hands its pins to
# a free sg13g2_buf_4 within 60 um, where there is one, and takes its input
# back to the nearest spare tie: on the first base 3.0 such a branch of the
# clamped row address cost 0.65 ns on the smaller buffer (run r27).
set long_branch [dbu 300]
set swap_reach  [dbu 60]
set swap_report [open $reports/spare_buffer_swaps.rpt w]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[a-z]+_[0-9]+$} [$inst getName]] || [is_free $inst]} continue
  if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  lassign [span_of [concat [sinks_of $net] [list $output]]] width height
  if {$width + $height <= $long_branch} continue
  set here [$inst getLocation]
  set best ""
  set best_distance $swap_reach
  foreach candidate $pool {
    if {[[$candidate getMaster] getName] ne "sg13g2_buf_4"} continue
    set d [distance $here [$candidate getLocation]]
    if {$d <= $best_distance} {
      set best_distance $d
      set best $candidate
    }
  }
  if {$best eq ""} {
    puts $swap_report "[$inst getName]: [$net getName] spans [expr {($width + $height) / [dbu 1]}] um, no free sg13g2_buf_4 within 60 um"
    continue
  }
  set source [[$inst findITerm A] getNet]
  [$inst findITerm A] disconnect
  $output disconnect
  [$best findITerm A] disconnect
  [$best findITerm X] disconnect
  [$best findITerm A] connect $source
  [$best findITerm X] connect $net
  tie_to [$inst findITerm A] tielo
  set pool [lsearch -all -inline -not -exact $pool $best]
  lappend pool $inst
  puts $swap_report "[$inst getName] -> [$best getName]: [$net getName] spans [expr {($width + $height) / [dbu 1]}] um"
  incr swapped
}
close $swap_report
puts "spare_revision: $swapped long branches moved onto larger buffers"

# Nets that the change left without pins
set emptied 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "spare_revision: [llength $cells] gates and [llength $flops] registers on spares, [llength $freed] cells freed,\
  [llength $pins] pins reconnected, $emptied empty nets removed"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every cell is locked, so that only wires change.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}
run_hook route_edits
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/drc.rpt

# Cells added, removed, moved or resized against the start layout
set changed 0
set report [open $reports/changes.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $base_cells $name]} {
    puts $report "added $name $now"
    incr changed
  } elseif {[dict get $base_cells $name] ne $now} {
    puts $report "changed $name [dict get $base_cells $name] -> $now"
    incr changed
  }
}
dict for {name record} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $report "removed $name $record"
    incr changed
  }
}
close $report
puts "spare_revision: $changed cells added, removed, moved or resized"
if {$changed} {
  error "$changed cells of the start layout changed in a metal-only revision"
}

# ------------------------------------------------------------------------------
# Hand-off netlist and timing on extracted wires
# ------------------------------------------------------------------------------

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fill_cells] $stage_dir/$design.v
write_sdc $stage_dir/$design.sdc
file copy -force $start_dir/chains.txt $stage_dir/chains.txt

extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_memory_clocks $reports/memory_clocks.rpt
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $reports/hold_fast.rpt
report_checks -path_delay min -group_path_count 10 -corner slow > $reports/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
