# ----------------------------------------------------------------------------
# pnr_hooks.tcl
# Layout steps with laypnr's own options
# ----------------------------------------------------------------------------

# The layout scripts call these in place of their plain OpenROAD defaults.

# ============================================================================
# Clock tree
# ============================================================================

# Without -max_skew the tree builder trades skew for slack, which the port
# budgets can't follow.
# The gcell-centre estimate (see Wire estimates) prices clock trunks by
# set_wire_rc -clock alone; under it the top's tree came out 400 ps slower
# (1,080 to 1,119 ps against 685 to 700 ps). The tree is built on the
# default estimate, which prices trunks by the layers they will route on.
proc build_clock_tree {max_skew max_slew {buffers {}}} {
  global route_estimate
  set straight [expr {[info exists route_estimate] && $route_estimate eq "straight"}]
  if {$straight} {
    set_global_route_estimate taut
  }
  set options [list -max_skew $max_skew -max_slew $max_slew]
  if {[llength $buffers]} {
    lappend options -buf_list $buffers
  }
  clock_tree_synthesis {*}$options
  if {$straight} {
    set_global_route_estimate centers
  }
}

# ============================================================================
# Detailed routing
# ============================================================================

# -droute_time_limit ends a route that no longer converges with its
# violations left, so the stage fails on its check instead of running on.
proc route_details {drc_file seed time_limit} {
  detailed_route -output_drc $drc_file -or_seed $seed -droute_time_limit $time_limit
}

proc route_details_off_track {drc_file seed time_limit} {
  detailed_route -output_drc $drc_file -or_seed $seed -droute_time_limit $time_limit \
    -spread_off_track
}

# laypnr repairs a routed layout in rounds: it extracts, repairs, routes the
# changed nets and extracts again, and takes back a round that loses.
proc repair_routed_design {drc_file setup_margin hold_margin time_limit} {
  global platform_dir
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -output_drc $drc_file -droute_time_limit $time_limit]
}

proc count_route_violations {drc_file} {
  detailed_route -check_only -output_drc $drc_file
  return [drt::detailed_route_num_drvs]
}

# ============================================================================
# Wiring
# ============================================================================

proc check_connections {} {
  return [check_wiring]
}

# ============================================================================
# Layers of single nets
# ============================================================================

proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# ============================================================================
# Wire estimates
# ============================================================================

# laypnr's estimates lead a wire round places where every layer of one
# direction is closed (EST-0332), and over a slice only the M6 bands run
# along x. At the top its repairs then led the buses that cross a slice
# column round through the middle channel. The gcell-centre estimate takes
# such wires straight across, as the router routes them on the bands.
proc estimate_wires {mode} {
  if {$mode eq "straight"} {
    set_global_route_estimate centers
    puts "estimate_wires: gcell-centre estimates"
  }
}
