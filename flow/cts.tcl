# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, macro clock pins and timing repair
# ----------------------------------------------------------------------------

source flow/corners.tcl
load_stage 5_place

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_clock_layer
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# ============================================================================
# Macro clock pins off the tree
# ============================================================================

# The tree builder would give the macros a tree of their own, clocked well
# before the registers. Their clock pins, and the inputs of clock gates that
# drive nothing but a macro, are taken off the root net and hung on the
# register tree once it stands.
set block [ord::get_db_block]
set root_pin [lindex $clock_roots 0]
if {[string first / $root_pin] < 0} {
  set root_net [[$block findBTerm $root_pin] getNet]
} else {
  set root_net [[$block findITerm $root_pin] getNet]
}
set macro_clock_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_clock_pins $iterm
    continue
  }
  if {![string match ICG* [$master getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set only_macros 1
  foreach load [$gated getITerms] {
    if {[$load getInst] eq $inst} continue
    if {![[[$load getInst] getMaster] isBlock]} {
      set only_macros 0
    }
  }
  if {$only_macros} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins and macro gates off the root"

# ============================================================================
# Tree
# ============================================================================

estimate_parasitics -placement
if {![info exists clock_tree_buffers]} {
  set clock_tree_buffers {}
}
build_clock_tree $clock_max_skew $clock_max_slew $clock_tree_buffers

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Mean of early and late clock arrival at the slow corner, as the port
# budgets count it.
proc slow_arrival {pin {clock core_clk}} {
  with_output_to_variable text {report_arrival [get_pins $pin] -scene slow -digits 3}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "cts: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

# Tree nets with their driver's place, output pin and whether they feed
# registers.
set units [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^SDF|^DFF} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"

  # Only nets of the tree under the first root carry macros.
  if {[catch {slow_arrival $pin}]} continue
  lappend tree_nets [list $net $x $y $pin $registers [$driver getInst]]
}
if {![llength $tree_nets]} {
  error "cts: no clock tree nets found"
}

# Clock gate above a net, or root for the ungated tree of the first root.
proc net_gate {net} {
  global root_net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root_net} { return root }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return root }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
  return root
}

# A subtree under a clock gate carries the gate's enable, so macros and
# blocks hang only on nets of the ungated tree.
set core_tree_nets {}
foreach candidate $tree_nets {
  if {[net_gate [lindex $candidate 0]] eq "root"} {
    lappend core_tree_nets $candidate
  }
}

proc nearest_net {candidates x y} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# A macro clock pin loads 25 fF, which a register leaf can't take without
# a slow edge. Each macro gate is sized up and each bare macro pin gets a
# buffer of its own. Every one first hangs on the net that feeds its
# nearest leaf buffer.
set leaf_nets {}
foreach candidate $core_tree_nets {
  if {[lindex $candidate 4] > 0} {
    lappend leaf_nets $candidate
  }
}
# A hardened block clocks its own registers behind its clock pin, so its pin
# is aimed early by the block's insertion delay.
proc macro_insertion {pin} {
  global macro_insertion_delay
  set master [[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] getName]
  if {[info exists macro_insertion_delay] && [dict exists $macro_insertion_delay $master]} {
    return [dict get $macro_insertion_delay $master]
  }
  return 0.0
}

set gate_master [$db findMaster $macro_gate_cell]
set macro_sinks {}
set block_sinks {}
set index 0
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set leaf [nearest_net $leaf_nets $x $y]
  set feed [[[lindex $leaf 5] findITerm A] getNet]
  $iterm connect $feed
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$inst getMaster] isBlock]} {
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin] \
      -buffer_name macro_clkbuf_$index -net_name macro_clknet_$index]
    set stage_input [[$block findInst [get_full_name $buffer]] findITerm A]
  } else {
    $inst swapMaster $gate_master
    set stage_input $iterm
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
  if {[info exists block_branch_cell] && [macro_insertion $pin] > 0.0} {
    lappend block_sinks [list $stage_input $pin $x $y]
  } else {
    lappend macro_sinks [list $stage_input $pin $x $y]
  }
  incr index
}


# Each macro then moves to the tree net whose arrival, with the delay of its
# own gate or buffer, comes nearest the mean register arrival. The gate
# delay grows with the new wire, so the choice is made three times.
#
# A stage loads its net, and eight stages on one weak upper net once left
# its whole subtree 100 ps late. So a net takes the stages of one macro at
# most, its driver must be a strong buffer, and the arrivals are measured
# again in every round.
proc drive_strength {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[regexp {x(\d+)} [[[$iterm getInst] getMaster] getName] -> strength]} {
        return $strength
      }
    }
  }
  return 0
}

estimate_parasitics -placement
set leaf_times [lmap candidate $leaf_nets { slow_arrival [lindex $candidate 3] }]
set register_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
set reach [expr {$macro_clock_reach * $units}]
if {![info exists macro_net_strength]} {
  set macro_net_strength 0
}
set strong_nets [lmap candidate $core_tree_nets {
  expr {[drive_strength [lindex $candidate 0]] >= $macro_net_strength}
}]
foreach round {1 2 3} {
  set net_times [lmap candidate $core_tree_nets { slow_arrival [lindex $candidate 3] }]
  set holders [dict create]
  foreach sink $macro_sinks {
    set net [[lindex $sink 0] getNet]
    if {$net ne "NULL"} {
      dict lappend holders [$net getName] [file dirname [lindex $sink 1]]
    }
  }
  foreach sink $macro_sinks {
    lassign $sink stage_input pin x y
    set input_name "[[$stage_input getInst] getName]/[[$stage_input getMTerm] getName]"
    set stage_delay [expr {[slow_arrival $pin] - [slow_arrival $input_name]}]
    set target [expr {$register_mean - $stage_delay - [macro_insertion $pin]}]
    set macro [file dirname $pin]
    set current [[$stage_input getNet] getName]
    dict set holders $current [lsearch -all -inline -exact -not [dict get $holders $current] $macro]
    set best ""
    set best_error 0
    foreach candidate $core_tree_nets time $net_times strong $strong_nets {
      lassign $candidate net net_x net_y
      if {!$strong} continue
      if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
      if {[dict exists $holders [$net getName]] && \
          [llength [lsearch -all -inline -exact -not [dict get $holders [$net getName]] $macro]]} continue
      set error [expr {abs($time - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      $stage_input disconnect
      $stage_input connect $best
    }
    dict lappend holders [[$stage_input getNet] getName] $macro
    puts [format "cts: round %d %s on %s, stage %.1f ps, aim %.1f ps" $round $pin \
      [[$stage_input getNet] getName] $stage_delay $target]
  }
  estimate_parasitics -placement
}
foreach sink $macro_sinks {
  set gate [net_gate [[lindex $sink 0] getNet]]
  if {$gate ne "root"} {
    error "cts: [lindex $sink 1] hangs under clock gate $gate"
  }
}
foreach sink $macro_sinks {
  set pin [lindex $sink 1]
  puts [format "cts: %s arrives at %.1f ps, registers at %.1f ps, block insertion %.1f ps" \
    $pin [slow_arrival $pin] $register_mean [macro_insertion $pin]]
}

# ============================================================================
# Block clock pins on branches of their own
# ============================================================================

# A hardened block's pin must see the clock by the block's insertion delay
# ahead of the top's registers, and no tree net near a far block is that
# early. Each block pin gets a buffered line of its own, run along the row
# of its start and then up beside the pin. The first buffer of each line
# stands at its start, so that the line adds no wire there. Buffers are then
# added at its end until the pin comes within half a buffer of its aim.
set branch_index 0
if {[llength $block_sinks]} {
  set root_iterm [$block findITerm $root_pin]
  set root_net   [$root_iterm getNet]
  lassign [[$root_iterm getInst] getLocation] root_x root_y
  set branch_master [$db findMaster $block_branch_cell]
  set step [expr {$block_branch_step * $units}]
  set root_time [slow_arrival $root_pin]
  foreach sink $block_sinks {
    lassign $sink stage_input pin
    lassign [[$stage_input getInst] getLocation] stage_x stage_y

    # The line starts at the root or at the strong tree net from whose
    # driver it would arrive first, counting block_branch_delay ps a um.
    set start_net  $root_net
    set start_x    $root_x
    set start_y    $root_y
    set best [expr {$root_time + $block_branch_delay * \
      (abs($stage_x - $root_x) + abs($stage_y - $root_y)) / $units}]
    foreach candidate $core_tree_nets {
      lassign $candidate net net_x net_y driver_pin
      if {[drive_strength $net] < 12} continue
      set time [expr {[slow_arrival $driver_pin] + $block_branch_delay * \
        (abs($stage_x - $net_x) + abs($stage_y - $net_y)) / $units}]
      if {$time < $best} {
        set best $time
        set start_net $net
        set start_x $net_x
        set start_y $net_y
      }
    }
    set across [expr {abs($stage_x - $start_x)}]
    set length [expr {$across + abs($stage_y - $start_y)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set previous $start_net
    for {set i 1} {$i <= $count} {incr i} {
      set distance [expr {double($length) * ($i - 1) / $count}]
      if {$distance <= $across} {
        set x [expr {$start_x + ($stage_x > $start_x ? $distance : -$distance)}]
        set y $start_y
      } else {
        set x $stage_x
        set up [expr {$distance - $across}]
        set y [expr {$start_y + ($stage_y > $start_y ? $up : -$up)}]
      }
      set buffer [odb::dbInst_create $block $branch_master clkbranch_$branch_index]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set net [odb::dbNet_create $block clkbranchnet_$branch_index]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      set previous $net
      incr branch_index
    }
    $stage_input disconnect
    $stage_input connect $previous
    puts [format "cts: %s branch starts at %s, about %.1f ps expected" $pin [$start_net getName] $best]
  }
  global_connect
  estimate_parasitics -placement
  set leaf_times [lmap candidate $leaf_nets { slow_arrival [lindex $candidate 3] }]
  set register_mean [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times]}]
  foreach sink $block_sinks {
    lassign $sink stage_input pin
    set aim [expr {$register_mean - [macro_insertion $pin]}]
    set added 0
    set step_delay 0.0
    while {[slow_arrival $pin] < $aim - $step_delay / 2 && $added < 20} {
      set before [slow_arrival $pin]
      set net [$stage_input getNet]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $block_branch_delay_cell \
        -buffer_name clkbranch_$branch_index -net_name clkbranchnet_$branch_index
      [$stage_input getNet] setSigType CLOCK
      incr branch_index
      incr added
      estimate_parasitics -placement
      set step_delay [expr {[slow_arrival $pin] - $before}]
      if {$step_delay <= 0} {
        error "cts: a delay buffer before $pin added no delay"
      }
    }
    puts [format "cts: %s on its own branch arrives at %.1f ps (root %.1f ps), aim %.1f ps, %d delay buffers" \
      $pin [slow_arrival $pin] [slow_arrival $root_pin] $aim $added]
  }
}

# ============================================================================
# Port registers near the mean arrival
# ============================================================================

# Port registers must sit within the port skew of their mean arrival. A port
# register that the tree left further out than port_skew_target moves to the
# nearby tree net, under the same clock gate, whose arrival brings it
# nearest the mean.
proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

if {[info exists port_skew_target]} {
  estimate_parasitics -placement
  set port_clock_pins {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[regexp {^(.*)/(D|SI|SE)$} $pin -> inst]} { lappend port_clock_pins $inst/CLK }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path startpoint]]
    if {[regexp {/CLK$} $pin]} { lappend port_clock_pins $pin }
  }
  set port_clock_pins [lsort -unique $port_clock_pins]
  set arrivals [dict create]
  # Ports of other clocks (the ring node's) keep their own tree.
  set core_pins {}
  foreach pin $port_clock_pins {
    if {[catch {slow_arrival $pin} time]} continue
    dict set arrivals $pin $time
    lappend core_pins $pin
  }
  set port_clock_pins $core_pins
  set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set gates [dict create]
  foreach candidate $tree_nets {
    dict set gates [[lindex $candidate 0] getName] [net_gate [lindex $candidate 0]]
  }

  # A clock gate whose port registers arrive late or early as a group moves
  # first: its clock input goes to the tree net that shifts the group's mean
  # nearest the port registers' mean.
  set groups [dict create]
  dict for {pin arrival} $arrivals {
    set gate [net_gate [[$block findITerm $pin] getNet]]
    if {$gate ne "root"} {
      dict lappend groups $gate $arrival
    }
  }
  set gates_moved 0
  dict for {gate times} $groups {
    set shift [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $port_mean}]
    if {abs($shift) <= $port_skew_target} continue
    set input [[$block findInst $gate] findITerm CLK]
    set net [$input getNet]
    set input_gate [net_gate $net]
    set input_pin "$gate/CLK"
    set now [slow_arrival $input_pin]
    set wire [expr {$now - [slow_arrival [net_driver_pin $net]]}]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_error [expr {abs($shift)}]
    foreach candidate $tree_nets {
      lassign $candidate other other_x other_y driver_pin
      if {abs($other_x - $x) + abs($other_y - $y) > $gate_clock_reach * $units} continue
      if {[dict get $gates [$other getName]] ne $input_gate} continue
      set error [expr {abs([slow_arrival $driver_pin] + $wire - ($now - $shift))}]
      if {$error < $best_error} {
        set best $other
        set best_error $error
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      incr gates_moved
    }
  }
  if {$gates_moved} {
    estimate_parasitics -placement
    dict for {pin arrival} $arrivals {
      dict set arrivals $pin [slow_arrival $pin]
    }
  }
  puts "cts: $gates_moved clock gates of port registers moved"

  # Then single registers, at most a few onto any one net, so that no leaf
  # is slowed by the registers that it takes.
  set taken [dict create]
  set moved 0
  dict for {pin arrival} $arrivals {
    if {abs($arrival - $port_mean) <= $port_skew_target} continue
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    set gate [net_gate $net]
    set wire [expr {$arrival - [slow_arrival [net_driver_pin $net]]}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_error [expr {abs($arrival - $port_mean)}]
    foreach candidate $tree_nets {
      lassign $candidate other other_x other_y driver_pin
      if {abs($other_x - $x) + abs($other_y - $y) > $port_clock_reach * $units} continue
      if {[dict get $gates [$other getName]] ne $gate} continue
      if {[dict exists $taken [$other getName]] && [dict get $taken [$other getName]] >= 4} continue
      set error [expr {abs([slow_arrival $driver_pin] + $wire - $port_mean)}]
      if {$error < $best_error} {
        set best $other
        set best_error $error
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      dict incr taken [$best getName]
      incr moved
    }
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach pin $port_clock_pins {
    set worst [expr {max($worst, abs([slow_arrival $pin] - $port_mean))}]
  }
  puts [format "cts: %d port registers, mean %.1f ps, %d moved, worst now %.1f ps from the mean" \
    [llength $port_clock_pins] $port_mean $moved $worst]
}

# ============================================================================
# Further trees balanced to the first
# ============================================================================

# In test mode every tree runs on the scan clock, and the paths between the
# trees are timed on it. A tree that is faster than the first gets buffers
# at its root until its registers, counted from the root, come within one
# buffer of the first tree's registers.
proc tree_register_pins {root_pin} {
  set block [ord::get_db_block]
  set nets [list [[$block findITerm $root_pin] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc tree_delay {root_pin clock} {
  set pins [tree_register_pins $root_pin]
  set step [expr {max(1, [llength $pins] / 400)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [slow_arrival [lindex $pins $index] $clock]}]
    incr count
  }
  expr {$sum / $count - [slow_arrival $root_pin $clock]}
}

if {[info exists clock_root_clocks] && [llength $clock_roots] > 1} {
  estimate_parasitics -placement
  set first_delay [tree_delay [lindex $clock_roots 0] [lindex $clock_root_clocks 0]]
  foreach root [lrange $clock_roots 1 end] clock [lrange $clock_root_clocks 1 end] {
    set delay [tree_delay $root $clock]
    set added 0
    set step 0.0
    while {$delay < $first_delay - $step / 2} {
      # The root cell is kept from repair, which would also refuse the buffer.
      set net [[$block findITerm $root] getNet]
      set root_cell [get_cells [file dirname $root]]
      unset_dont_touch $root_cell
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_balance_cell \
        -buffer_name clkbal_$added -net_name clkbalnet_$added
      set_dont_touch $root_cell
      [[$block findITerm $root] getNet] setSigType CLOCK
      incr added
      estimate_parasitics -placement
      set before $delay
      set delay [tree_delay $root $clock]
      set step [expr {$delay - $before}]
      if {$step <= 0} {
        error "cts: a balance buffer at $root added no delay"
      }
    }
    puts [format "cts: tree at %s %.1f ps with %d balance buffers, first tree %.1f ps" \
      $root $delay $added $first_delay]
  }
}

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches must meet a buffer or inverter and no other
# logic, so that the top sees one known pin behind it. Ports that already do
# are left as they are. The new buffers are kept from later repairs, which
# would otherwise take some out again and put logic back on the port.
set buffered 0
foreach net [bare_port_nets] {
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -buffer_name port_buf_$buffered -net_name port_net_$buffered]
  set_dont_touch $buffer
  incr buffered
}
puts "cts: $buffered ports buffered"

# ============================================================================
# Repair behind the tree
# ============================================================================

# The port delays follow the tree, so the constraints are read again.
set clock_tree_built 1
read_modes
estimate_parasitics -placement
report_corners cts_tree

if {[info exists repair_max_fanout]} {
  set_max_fanout $repair_max_fanout [current_design]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_corners cts
report_paths cts
report_clock_skew -digits 1
report_cell_usage > $flow_dir/reports/cts_cells.rpt

save_stage 6_cts
