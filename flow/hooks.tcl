# ----------------------------------------------------------------------------
# hooks.tcl
# Layout steps whose options differ between tools
# ----------------------------------------------------------------------------

# These steps take options that differ between layout tools. The defaults
# below use plain OpenROAD commands, and FLOW_HOOKS may name a file that
# replaces them.
proc build_clock_tree {max_skew max_slew {buffers {}}} {
  if {[llength $buffers]} {
    clock_tree_synthesis -buf_list $buffers
  } else {
    clock_tree_synthesis
  }
}

proc route_details {drc_file seed time_limit} {
  detailed_route -output_drc $drc_file -or_seed $seed
}

# The plain tool keeps its wires on the tracks, so the second call is the
# same as the first.
proc route_details_off_track {drc_file seed time_limit} {
  route_details $drc_file $seed $time_limit
}

proc count_route_violations {drc_file} {
  drt::check_drc -output_file $drc_file
  set source [open $drc_file]
  set count [regexp -all -line {^violation type} [read $source]]
  close $source
  return $count
}

# Repair on the routed layout: extraction, repair of limits, setup and hold,
# and a new route of the nets that changed. This plain default has not been
# run in the project; the layout tool's hooks replace it.
proc repair_routed_design {drc_file setup_margin hold_margin time_limit} {
  global platform_dir flow_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/eco.spef
  read_spef  $flow_dir/eco.spef
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_file
}

# The plain tool has no wiring check of its own. Opens and shorts are then
# judged at sign-off alone.
proc check_connections {} {
  puts "check_connections: no wiring check in this tool"
  return -1
}

# The plain tool has no layer range for single nets, so such nets take the
# level's whole range.
proc route_nets_on_layers {layers nets} {
  puts "route_nets_on_layers: [llength $nets] nets keep the full layer range in this tool"
}

# Wire estimates before global routing. The plain tool estimates each net
# by its Steiner tree, straight across blocks, whatever the mode.
proc estimate_wires {mode} {
  puts "estimate_wires: Steiner estimates in this tool"
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# A level may ask for estimates that cross its blocks straight
# (route_estimate straight in its settings).
if {[info exists route_estimate]} {
  estimate_wires $route_estimate
}
