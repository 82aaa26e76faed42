# ----------------------------------------------------------------------------
# final.tcl
# Fill, final database, netlist, parasitics and timing
# ----------------------------------------------------------------------------

source flow/corners.tcl
set clock_tree_built 1
# A level with a repair stage on its routed layout goes on from that.
if {![info exists final_input_stage]} {
  set final_input_stage 8_route
}
load_stage $final_input_stage
set report_dir $flow_dir/reports

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

set violations [count_route_violations $report_dir/final_drc.rpt]
puts "final: $violations router violations after fill"
set antenna_count [check_antennas -report_file $report_dir/final_antenna.rpt]
puts "final: $antenna_count antenna violations"
set wiring_faults [check_connections]
puts "final: $wiring_faults wiring faults"
set bare_ports [llength [bare_port_nets]]
puts "final: $bare_ports ports meet logic without a buffer"
report_wire_length -detailed_route -summary

# ============================================================================
# Database and netlist
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog $flow_dir/final.v

# ============================================================================
# Parasitics and timing
# ============================================================================

# The timer sees the extraction only once it is read back.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef  $flow_dir/final.spef
report_corners final
report_paths final
report_clock_skew -digits 1
report_cell_usage > $report_dir/final_cells.rpt

# A wiring check that cannot run returns -1 and fails the stage.
if {$violations != 0 || $antenna_count != 0 || $wiring_faults != 0 || $bare_ports != 0} {
  error "final: $violations router violations, $antenna_count antenna violations,\
    $wiring_faults wiring faults, $bare_ports bare ports"
}
