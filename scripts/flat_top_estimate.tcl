# ----------------------------------------------------------------------------
# flat_top_estimate.tcl
# Top wire estimates from placement, as SPEF
# ----------------------------------------------------------------------------

set top_db   $::env(FLAT_TOP_DB)
set out_spef $::env(FLAT_TOP_ESTIMATE)
if {![file exists $top_db]} {
  error "flat estimate: no top database $top_db"
}

source flow/common.cfg.tcl
source flow/mkc_top.cfg.tcl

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

# ============================================================================
# Estimate
# ============================================================================

# The same wire values as the flow's placed timing report. The kit has one
# set of wire values, so the file serves both corners.
read_db $top_db
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_wire_rc -clock -layer M5
file mkdir [file dirname $out_spef]
estimate_parasitics -placement -spef_file $out_spef
if {![file exists $out_spef] || [file size $out_spef] == 0} {
  error "flat estimate: no parasitics written to $out_spef"
}
