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
# Tie cells, and hold cells with hold to spare on late paths
# ============================================================================

# Hold repair after the tree worked on estimated wires and clocks. On the
# routed layout of a507a17, 6,805 of its 17,176 cells stood on paths that
# missed setup, and 5,155 of those had over 20 ps of hold slack to spare in
# every scene. A delay cell is taken out, the latest paths first, when the
# hold slack through it stays above the hold margin and a guard in every
# scene once its own delay there is gone.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/eco_start.spef
read_spef  $flow_dir/eco_start.spef
report_corners eco_start

proc cell_delay_on {path inst} {
  set before ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$inst/Y" && $before ne ""} {
      return [expr {[get_property $point arrival] - $before}]
    }
    set before [get_property $point arrival]
  }
  return ""
}

proc spare_hold {inst} {
  global hold_margin hold_relief_guard
  set pin [get_pins $inst/Y]
  foreach scene [sta::scenes] {
    set path [lindex [find_timing_paths -through $pin -path_delay min -scenes [$scene name]] 0]
    if {$path eq ""} continue
    set delay [cell_delay_on $path $inst]
    if {$delay eq ""} {
      return 0
    }
    if {[get_property $path slack] - $delay < $hold_margin + $hold_relief_guard} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Collar cells on late paths
# ============================================================================

# Collar multiplexers are kept out of repair, so that none is split in front
# of a macro input. One on a path with less setup slack than
# collar_swap_slack takes the level's fastest threshold here instead. The footprint is the same, so its wires
# stay as they are.
if {[info exists collar_fast_suffix]} {
  set swapped 0
  foreach cell [get_cells -quiet -hierarchical *u_collar_mux.g_bit*] {
    set output [get_pins -quiet [get_full_name $cell]/Y]
    if {$output eq "" || [get_property $output slack_max] >= $collar_swap_slack} continue
    set master [get_property $cell ref_name]
    regsub {_ASAP7_75t_[A-Z]+$} $master $collar_fast_suffix faster
    if {$faster eq $master} continue
    unset_dont_touch $cell
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    set_dont_touch $cell
    incr swapped
  }
  puts "eco: $swapped collar cells on late paths take $collar_fast_suffix"
}

# ============================================================================
# Logic cells on late paths
# ============================================================================

# A level that keeps its fastest threshold out of synthesis and repair may
# give it here to the logic cells of paths with less setup slack than
# late_path_swap_slack. Flops and clock gates keep theirs. Hold delay cells
# on those paths take late_path_hold_suffix where the level sets one: such a
# cell slows less from the fast corner to the slow one, so the hold delay
# that the repair below restores with eco_hold_cells costs less setup. The
# footprint is the same, so the wires stay as they are.
if {[info exists late_path_fast_suffix]} {
  set block [ord::get_db_block]
  set swapped 0
  set hold_swapped 0
  for {set round 0} {$round < $late_path_swap_rounds} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max [expr {$late_path_swap_slack * 1e-12}]] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_property $pin instance]
        dict set cells [get_full_name $cell] $cell
      }
    }
    set round_count 0
    dict for {name cell} $cells {
      set master [get_property $cell ref_name]
      if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} continue
      if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
      if {[regexp {^TIE} $base]} continue
      set suffix $late_path_fast_suffix
      if {[regexp {^HB} $base]} {
        if {![info exists late_path_hold_suffix]} continue
        set suffix $late_path_hold_suffix
      }
      set faster [get_lib_cells -quiet */$base$suffix]
      if {$faster eq ""} continue
      set held [[$block findInst $name] isDoNotTouch]
      if {$held} {
        unset_dont_touch $cell
      }
      replace_cell $cell [lindex $faster 0]
      if {$held} {
        set_dont_touch $cell
      }
      if {[regexp {^HB} $base]} {
        incr hold_swapped
      }
      incr round_count
    }
    incr swapped $round_count
    if {$round_count == 0} break
  }
  puts "eco: $swapped cells on late paths take a faster threshold, $hold_swapped of them hold cells"
  report_corners eco_swap
}

set candidates {}
foreach pin [get_pins -quiet hold*/Y] {
  set slack [get_property $pin slack_max]
  if {$slack < 0} {
    lappend candidates [list [get_full_name [get_property $pin instance]] $slack]
  }
}
set candidates [lsort -real -index 1 $candidates]

global_route -start_incremental
set block [ord::get_db_block]
set relieved 0
set touched {}

# Synthesis left one tie cell driving 152 loads across the die, 4.2 ns of
# slew at sign-off. Each load gets a tie cell of its own beside it, and the
# old tie nets are routed anew.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {TIELOx1_ASAP7_75t_R TIELOx1_ASAP7_75t_L
      TIEHIx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_L}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
repair_tie_fanout -separation 1 -dont_touch_loads

# remove_buffers with an empty list would take every buffer, so it gets
# one named cell at a time.
foreach candidate $candidates {
  set inst [lindex $candidate 0]
  if {[get_property [get_pins $inst/Y] slack_max] >= 0} continue
  if {![spare_hold $inst]} continue
  set db_inst [$block findInst $inst]
  foreach iterm [$db_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  remove_buffers [get_cells $inst]
  incr relieved
}

# The net that remains of each pair keeps only part of its wire, so it is
# routed anew.
set rerouted 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $relieved of [llength $candidates] hold cells on late paths taken out, $rerouted nets routed anew with the tie nets"
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -allow_congestion
route_details $report_dir/eco_drc.rpt $route_seed $eco_time_limit

# ============================================================================
# Repair on the extracted layout
# ============================================================================

# Slew, capacitance, setup and hold are repaired on the parasitics of the
# routed wires, and only the nets that the repair touched are routed again.
# The detailed route of these nets shares one time limit.
if {[info exists eco_hold_cells]} {
  unset_dont_use $eco_hold_cells
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
repair_routed_design $report_dir/eco_drc.rpt $eco_setup_margin $eco_hold_margin $eco_time_limit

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

if {$violations != 0 || $antenna_count != 0} {
  error "eco: $violations router violations, $antenna_count antenna violations left"
}
