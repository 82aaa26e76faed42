# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level, run by gatesyn
# ----------------------------------------------------------------------------

# Words: level settings file, output folder.
lassign $argv level_cfg out_dir count_run
source flow/common.cfg.tcl
source $level_cfg
file mkdir $out_dir

# ============================================================================
# Libraries
# ============================================================================

# The first library sets the units (ps, fF), so macros come last.
read_liberty -dont_use $dont_use_cells {*}$synth_lib_files
foreach cell $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$cell.lib
}
foreach lib $block_lib_files {
  read_liberty $lib
}
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef -library {*}$cell_lef_files

# ============================================================================
# Design
# ============================================================================

set_thread_count $thread_count

# Registers keep their names and are never joined or inverted, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackbox_words {}
foreach module $rtl_blackboxes {
  lappend blackbox_words -blackbox $module
}
# A count run keeps every module apart, only to count cells by unit. Its
# netlist is not used by the flow.
if {$count_run eq "units"} {
  set_keep_hierarchy -all
  set out_dir $out_dir/units
  file mkdir $out_dir
}

read_rtl -top $design -include rtl {*}$blackbox_words {*}$rtl_files
link_design $design

# Collar multiplexers stay as instantiated, one kit cell on each macro input.
set_dont_touch [get_cells -hierarchical *u_collar_mux.g_bit*]

read_sdc -read_dir /opt/signoff $flow_sdc

# ============================================================================
# Build
# ============================================================================

synthesize -effort medium -stages $out_dir/stages
if {$count_run eq "units"} {
  report_results     > $out_dir/synth_results.rpt
  report_cell_usage  > $out_dir/synth_units.rpt
  exit 0
}

write_netlist $out_dir/1_synth.v
write_netlist -flat -paths $out_dir/1_synth_paths.v
report_results           > $out_dir/synth_results.rpt
report_cell_usage -flat  > $out_dir/synth_cells.rpt
report_design_area       > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
