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
# on the same wires finishes them and goes on with what is left.
if {[info exists route_more_time_limit]} {
  set violations [count_route_violations $report_dir/route_drc.rpt]
  puts "route: $violations router violations after the first call"
  if {$violations != 0} {
    route_details $report_dir/route_drc.rpt $route_seed $route_more_time_limit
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
  check_antennas -report_file $report_dir/route_antenna.rpt
}

# ============================================================================
# Reports
# ============================================================================

set violations [count_route_violations $report_dir/route_drc.rpt]
puts "route: $violations router violations"
report_wire_length -detailed_route -summary
save_stage 8_route

# The routed netlist, for the equivalence check of a flow that ends here
write_verilog $flow_dir/8_route.v

# The stage is saved for inspection either way, but fails with violations
# unless the level lets them through to be listed and judged at sign-off.
if {$violations != 0} {
  if {[info exists route_allow_violations] && $route_allow_violations} {
    puts "route: $violations router violations left, passed on to sign-off"
  } else {
    error "route: $violations router violations left"
  }
}
