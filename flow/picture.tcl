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

save_image -width 1600 $flow_dir/${level}_place.png
