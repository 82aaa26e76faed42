# ----------------------------------------------------------------------------
# timing_report.tcl
# Worst placed paths at the slow corner, by slack
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 5_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 400 -format end \
  -digits 1 > $report_dir/timing_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 25 -endpoint_path_count 1 \
  -fields {fanout cap} -digits 1 > $report_dir/timing_paths.rpt

# Endpoints under zero slack, by the first two levels of their names
set counts [dict create]
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= 0} continue
  set unit [join [lrange [split [get_full_name $pin] .] 0 1] .]
  dict incr counts $unit
}
set summary [open $report_dir/timing_units.rpt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $summary [format "%-60s %6d" $unit $count]
}
close $summary
