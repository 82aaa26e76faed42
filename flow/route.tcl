# ----------------------------------------------------------------------------
# route.tcl
# Detailed routing and antenna repair
# ----------------------------------------------------------------------------

source flow/corners.tcl
set clock_tree_built 1
load_stage 7_grt

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_clock_layer
set report_dir $flow_dir/reports

# ============================================================================
# Start condition
# ============================================================================

# The global route was saved without overflow. Detailed routing is slow to
# undo, so it starts only while setup is nearly met.
estimate_parasitics -global_routing
set worst [expr {[sta::worst_slack_scene [lindex [sta::scenes] 0] max] * 1e12}]
if {$worst < $route_start_slack} {
  error [format "route: setup slack %.1f ps on global routes, under %.1f ps" $worst $route_start_slack]
}

# ============================================================================
# Detailed route
# ============================================================================

route_details $report_dir/route_drc.rpt $route_seed $route_time_limit

# A call that its time limit stops leaves wire ends unfinished. A second call
# on the same wires finishes them and goes on with what is left, with wires
# free to leave the tracks. On a top route that settled at 96 violations
# where a page bank's read data meet its compare logic (more nets than
# tracks), such a call left 67 and a call on the tracks 96.
if {[info exists route_more_time_limit]} {
  set violations [count_route_violations $report_dir/route_drc.rpt]
  puts "route: $violations router violations after the first call"
  if {$violations != 0} {
    route_details_off_track $report_dir/route_drc.rpt $route_seed $route_more_time_limit
  }
}

# ============================================================================
# Antennas
# ============================================================================

# The router cures what it finds. A second look with the checker decides
# whether a repair and another pass are needed.
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
puts "route: $antenna_count antenna violations after routing"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  route_details $report_dir/route_drc.rpt $route_seed $route_time_limit
  set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
  puts "route: $antenna_count antenna violations after repair"
}

# ============================================================================
# Reports
# ============================================================================

set violations [count_route_violations $report_dir/route_drc.rpt]
puts "route: $violations router violations"
set wiring_faults [check_connections]
puts "route: $wiring_faults wiring faults"
report_wire_length -detailed_route -summary
save_stage 8_route

# The routed netlist, for the equivalence check of a flow that ends here
write_verilog $flow_dir/8_route.v

# The stage is saved for inspection either way. A wiring check that cannot
# run returns -1 and fails the stage like an open or a short.
if {$violations != 0 || $antenna_count != 0 || $wiring_faults != 0} {
  error "route: $violations router violations, $antenna_count antenna violations,\
    $wiring_faults wiring faults"
}
