# ----------------------------------------------------------------------------
# routed_picture.tcl
# Layout picture of a routed level
# ----------------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)
source flow/common.cfg.tcl
source flow/$level.cfg.tcl

read_lef $tech_lef
foreach lef $cell_lef_files {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
if {[info exists block_lef_files]} {
  foreach lef $block_lef_files {
    read_lef $lef
  }
}
read_def $flow_dir/final.def

# A smaller picture for the documents is drawn with PICTURE_WIDTH set.
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width [file dirname $flow_dir]/${level}_final.png
