# ==============================================================================
# settings.tcl  Layout settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit views
# ------------------------------------------------------------------------------

set design          vp8_me
set func_sdc        constraints/vp8_me_func.sdc

# The core period of each grade, ns, which the constraints read as
# CORE_PERIOD. The layout is built and repaired at the layout grade, and
# the same layout is signed off at both. A script that times the layout at
# another grade names it in the environment variable GRADE.
set grade_periods   {standard 7.272 fast 6.666}
set layout_grade    fast
set timing_grade    [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : $layout_grade}]
if {![dict exists $grade_periods $timing_grade]} {
  error "settings.tcl: no grade $timing_grade"
}
set CORE_PERIOD     [dict get $grade_periods $timing_grade]

set platform_dir    $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir        $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow   $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast   $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_settings     $platform_dir/setRC.tcl

set macro_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The platform's copy of a memory view goes first, as the sign-off takes it.
proc kit_view {kind master suffix} {
  foreach folder [list $::platform_dir $::sram_dir] {
    set path $folder/$kind/$master$suffix
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $master"
}

set macro_lefs      [lmap master $macro_masters {kit_view lef $master .lef}]
set macro_libs_slow [lmap master $macro_masters {kit_view lib $master _slow_1p08V_125C.lib}]
set macro_libs_fast [lmap master $macro_masters {kit_view lib $master _fast_1p32V_m55C.lib}]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set utilization      0.52       ;# cells with scan flops plus macros over the core
set aspect           1.6        ;# core width over height

# The outline and pins are release 1.4's, which the chip and the neighbours
# build against, so the core is given in rows and sites rather than sized
# from the netlist.
set core_rows        447        ;# rows of the release 1.4 core
set core_sites       5626       ;# sites a row
set core_margin      10.0       ;# die edge to core edge, um
set pin_width        0.2        ;# pin shape across its edge, um
set pin_depth        0.72       ;# pin shape into the die, um

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set macro_halo       5.0        ;# rows kept clear around every memory, um
set least_row_width  30.0       ;# shorter row pieces beside memories are dropped, um
set least_channel    80.0       ;# between the pin edges of a facing bank pair, um
set channel_share    0.6        ;# share of a channel's horizontal tracks for its own nets
set stack_inset      40.0       ;# core edge to a bank stack, a second mouth for each channel, um
set bank_gap         20.0       ;# between bank pairs standing back to back, um
set tie_fanout       8          ;# memory pins on one tie cell, the library's fanout limit
set tie_span         60.0       ;# widest spread of the pins on one tie cell, um
set macro_spacing    20.0       ;# between memories along the north edge, um
set south_window     240.0      ;# south-centre pin window between the current memories, um

# Tracks on the cells' own grid (0.48 um in x, 0.42 um in y).
set track_pitches {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
  TopMetal1 {2.28 2.28}
  TopMetal2 {4.0 4.0}
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width          0.44
# Metal5 straps run along the middle of a row, clear of the rails and of the
# via stacks that join the rails to TopMetal1: 14 rows a pitch, the second
# net 7 rows on, the first centre 5.5 rows up.
set core_strap_width    2.0     ;# Metal5, horizontal, across the core
set core_strap_pitch    52.92
set core_strap_offset   20.79
set macro_strap_width   1.8     ;# Metal5 over the memories' Metal4 supply pins
set macro_strap_pitch   15.0
set macro_strap_offset  2.0
set top_strap_width     2.2     ;# TopMetal1, vertical, the block's supply pins
set top_strap_pitch     75.6
set top_strap_offset    13.6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Cells that placement and repair may not use: clock gates and keepers stay
# as instantiated, and the antenna diode is placed by the router.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
}

# Signals route on Metal2 to Metal5; Metal1 carries the cells' pins and rails.
set signal_layers       Metal2-Metal5
set layer_adjustments {
  Metal2 0.30
  Metal3 0.25
  Metal4 0.15
  Metal5 0.15
}
set place_density       0.60
set place_seed          1

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

set cts_cluster_size    8       ;# the library's fanout limit binds the leaves too
set cts_root_buffer     sg13g2_buf_16
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew        0.15    ;# ns
set memory_clock_lead   0.5     ;# memory clock pins ahead of the register leaves, ns
set clock_tap_buffer    sg13g2_buf_8
set setup_margin        0.0     ;# ns
set slew_margin         20      ;# percent; extracted slews at the memory pins came out higher
set hold_margin         0.1     ;# ns, covers the memories' input hold
set eco_hold_margin     0.05    ;# ns, on extracted wires after routing
set rc_rules            $platform_dir/IHP_rcx_patterns.rules

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

set antenna_cell        sg13g2_antennanp
set antenna_margin      10      ;# percent below the antenna ratios
# Plain fill only: the decap cells break rule M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds            $platform_dir/gds/sg13g2_stdcell.gds
set layer_tech          $platform_dir/sg13g2.lyt

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set core_chains         7       ;# chains 0 to 6 on clk
set apb_chain           7       ;# chain 7 on pclk
set chain_band          15.0    ;# height of a band that a chain crosses in one sweep, um
set scan_out_buffer     sg13g2_buf_2
set asynchronous_ports  {rst_n presetn scan_mode}
