# ----------------------------------------------------------------------------
# eco.tcl
# Repair of timing and electrical limits on the routed layout
# ----------------------------------------------------------------------------

source flow/corners.tcl
set clock_tree_built 1
load_stage 8_route

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_clock_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
if {[info exists route_layer_adjustments]} {
  dict for {layers adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
set_dont_use $dont_use_cells
set report_dir $flow_dir/reports

# ============================================================================
# Repair on the extracted layout
# ============================================================================

# Slew, capacitance, setup and hold are repaired on the parasitics of the
# routed wires, and only the nets that the repair touched are routed again.
# The detailed route of these nets shares one time limit.
repair_routed_design $report_dir/eco_drc.rpt $setup_margin $hold_margin $eco_time_limit

# ============================================================================
# Checks
# ============================================================================

set violations [count_route_violations $report_dir/eco_drc.rpt]
puts "eco: $violations router violations"
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

report_corners eco
report_paths eco
report_wire_length -detailed_route -summary
save_stage 8_eco

if {$violations != 0} {
  if {[info exists route_allow_violations] && $route_allow_violations} {
    puts "eco: $violations router violations left, passed on to sign-off"
  } else {
    error "eco: $violations router violations left"
  }
}
