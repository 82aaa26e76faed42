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
proc build_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew
}

# ============================================================================
# Detailed routing
# ============================================================================

# -droute_time_limit ends a route that no longer converges with its
# violations left, so the stage fails on its check instead of running on.
proc route_details {drc_file seed time_limit} {
  detailed_route -output_drc $drc_file -or_seed $seed -droute_time_limit $time_limit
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
