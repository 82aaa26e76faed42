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
# The supply straps would cover the cells, so they are left out, and the
# cells are drawn by their kind.
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/${level}_place.png
