# ----------------------------------------------------------------------------
# hooks.tcl
# Layout steps whose options differ between tools
# ----------------------------------------------------------------------------

# These steps take options that differ between layout tools. The defaults
# below use plain OpenROAD commands, and FLOW_HOOKS may name a file that
# replaces them.
proc build_clock_tree {max_skew max_slew} {
  clock_tree_synthesis
}

proc route_details {drc_file seed time_limit} {
  detailed_route -output_drc $drc_file -or_seed $seed
}

proc count_route_violations {drc_file} {
  drt::check_drc -output_file $drc_file
  set source [open $drc_file]
  set count [regexp -all -line {^violation type} [read $source]]
  close $source
  return $count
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
