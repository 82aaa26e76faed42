# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 4_pdn

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Collar multiplexers keep their cell, so that repair cannot split one into
# two levels in front of a macro input.
set collar_cells [get_cells -quiet -hierarchical *u_collar_mux.g_bit*]
if {[llength $collar_cells] > 0} {
  set_dont_touch $collar_cells
}
if {[file exists flow/$level.place.tcl]} { source flow/$level.place.tcl }

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_cell_usage > $report_dir/place_cells.rpt

save_stage 5_place
write_verilog $flow_dir/5_place.v
