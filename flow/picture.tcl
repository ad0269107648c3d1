# ==============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ==============================================================================

source flow/settings.tcl

set stage $env(STAGE)
set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/$stage/$design.def

# Cells and memories over the supply straps; signal pins show at the edges.
set resolution [expr {[info exists env(RESOLUTION)] ? $env(RESOLUTION) : 2}]
set image [expr {[info exists env(IMAGE)] ? $env(IMAGE) : "$build_dir/$stage/$design.png"}]
save_image -resolution $resolution \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/Metal5 false} \
  $image
