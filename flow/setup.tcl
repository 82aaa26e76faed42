# ----------------------------------------------------------------------------
# setup.tcl
# Libraries, settings and checkpoints shared by every stage
# ----------------------------------------------------------------------------

set level    $::env(FLOW_LEVEL)
set flow_dir $::env(FLOW_DIR)
source flow/common.cfg.tcl
if {[info exists ::env(FLOW_CFG)]} {
  source $::env(FLOW_CFG)
} else {
  source flow/$level.cfg.tcl
}
file mkdir $flow_dir

# ============================================================================
# Libraries
# ============================================================================

read_lef $tech_lef
foreach lef $cell_lef_files {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach lef $block_lef_files {
  read_lef $lef
}

foreach lib $slow_lib_files {
  read_liberty $lib
}
foreach cell $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$cell.lib
}
foreach lib $block_lib_files {
  read_liberty $lib
}

source flow/hooks.tcl

# ============================================================================
# Checkpoints
# ============================================================================

proc load_stage {stage} {
  global flow_dir flow_sdc platform_dir
  read_db $flow_dir/$stage.odb
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global flow_dir
  write_db  $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}

proc block_um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}
}
