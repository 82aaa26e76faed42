# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed level
# ----------------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)
source flow/common.cfg.tcl
source flow/$level.cfg.tcl

read_lef $tech_lef
foreach lef [concat $cell_lef_files $block_lef_files] {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $flow_dir/5_place.def

# A smaller picture for the documents is drawn with PICTURE_WIDTH set.
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $flow_dir/${level}_place.png
