# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its slices
# ----------------------------------------------------------------------------

set mode           $::env(FLAT_MODE)
set corner         $::env(FLAT_CORNER)
set top_netlist    $::env(FLAT_TOP_NETLIST)
set top_spef       $::env(FLAT_TOP_SPEF)
set top_parasitics $::env(FLAT_TOP_PARASITICS)
set slice_netlist  $::env(FLAT_SLICE_NETLIST)
set slice_spef     $::env(FLAT_SLICE_SPEF)
set out_dir        $::env(FLAT_OUT)
set sdc            constraints/mkc_top_$mode.sdc

foreach {path what} [list $top_netlist "top netlist" $top_spef "top parasitics" \
    $slice_netlist "slice netlist" $slice_spef "slice parasitics" $sdc "constraints"] {
  if {![file exists $path]} {
    error "flat timing: no $what $path"
  }
}
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

proc record {key args} {
  global summary
  puts $summary [join [concat $key $args] " "]
  puts "flat: $key [join $args { }]"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

record mode    $mode
record corner  $corner
record netlist $top_netlist $slice_netlist

# ============================================================================
# Libraries, one corner
# ============================================================================

# A session holds one corner only, because with several loaded the clock
# latencies of one corner leak into the other.
source flow/common.cfg.tcl
set corner_kit {slow SS fast FF}
if {![dict exists $corner_kit $corner]} {
  error "flat timing: unknown corner $corner"
}
foreach lib [kit_libs [dict get $corner_kit $corner]] {
  read_liberty $lib
}
# The macros have a typical view only, used at both corners under derate
set macro_cells {fakeram_256x128 fakeram7_256x256 fakeregfile_64x64}
foreach cell $macro_cells {
  read_liberty $platform_dir/lib/NLDM/$cell.lib
}

# ============================================================================
# Netlists
# ============================================================================

# No LEF is read, so the slice module of its own netlist fills each slice
# instance of the top, in place of the slice's timing view.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design mkc_top

set slices [lsort [lmap cell [get_cells *] {
  if {[get_property $cell ref_name] ne "mkc_slice"} continue
  get_full_name $cell
}]]
if {[llength $slices] != 4} {
  error "flat timing: [llength $slices] slice instances linked, 4 expected"
}

# ============================================================================
# Constraints
# ============================================================================

# A top with its own clock tree has clkbuf cells. Port budgets then count
# from the mean register arrival, as after the tree in the flow.
set top_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$top_tree} {
  set clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# The slice's parking macro sits only inside the slices, so the top's own
# constraints cannot name it. It gets the slice's typical-view derate here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Parasitics
# ============================================================================

read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
record top_parasitics $top_parasitics

# Drivers of nets without load (unused inputs, spare outputs) have no
# parasitics in either file. Any other unannotated net stops the run.
proc loaded {pin_name} {
  set object [get_pins -quiet $pin_name]
  if {$object eq ""} {
    set object [get_ports -quiet $pin_name]
  }
  if {$object eq ""} {
    error "flat timing: unannotated driver $pin_name not found"
  }
  foreach net [get_nets -quiet -of_objects $object] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        return 1
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        return 1
      }
    }
  }
  return 0
}

with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  error "flat timing: parasitic annotation report not understood"
}

# Tie cells and the buffers behind them never switch, and the estimate
# leaves their nets out.
proc constant_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  if {[string match TIE* [get_property $cell ref_name]]} {
    return 1
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {![llength $inputs]} {
    return 0
  }
  foreach input $inputs {
    set driven 0
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $input]] {
      if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
        if {![constant_driver [get_full_name $other]]} {
          return 0
        }
        set driven 1
      }
    }
    if {!$driven} {
      return 0
    }
  }
  return 1
}

set missing {}
set constant 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name] || ![loaded $name]} continue
  if {[constant_driver $name]} {
    incr constant
  } else {
    lappend missing $name
  }
}
record unannotated $listed drivers $constant constant [llength $missing] switching
if {[llength $missing] > 0} {
  error "flat timing: [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
}

# ============================================================================
# Top clock before its tree
# ============================================================================

# Before the top has a tree, its clock nets are single wires to thousands of
# pins, whose estimate is meaningless. They are timed as ideal instead (zero
# delay and slew) from each clock port to the top's registers and macros and
# to each slice's clock pin, and the slice trees are propagated below that.
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[leaf_loads [get_nets [get_full_name $pin]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc ideal_top_clock {slices registers} {
  set queue {}
  foreach clock [all_clocks] {
    lappend queue {*}[get_property $clock sources]
  }
  set seen [dict create]
  set roots {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [get_nets -of_objects $driver]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set loads [leaf_loads $net]
    if {![llength $loads]} continue
    set_assigned_delay -net -from $driver -to $loads 0
    set_assigned_transition 0 $loads
    foreach load $loads {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[lindex [split $name /] 0] in $slices} {
        lappend roots $load
        continue
      }
      set master [get_property $cell ref_name]
      if {[string match fake* $master]} continue
      if {![string match ICG* $master] && [dict exists $registers $name]} continue
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set_assigned_delay -cell -from $load -to $outputs 0
      set_assigned_transition 0 $outputs
      lappend queue {*}$outputs
    }
  }
  return $roots
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
if {$top_tree} {
  record top_clock propagated
} else {
  set roots [ideal_top_clock $slices $registers]
  record top_clock ideal [llength $roots] slice_clock_pins
  if {[llength $roots] < [llength $slices]} {
    error "flat timing: the top clock reaches [llength $roots] slice clock pins"
  }
}

# ============================================================================
# Slack
# ============================================================================

set scene [lindex [sta::scenes] 0]
record setup_wns_ps [ps [sta::worst_slack_scene $scene max]]
record setup_tns_ps [ps [sta::total_negative_slack_scene_cmd $scene max]]
record hold_wns_ps  [ps [sta::worst_slack_scene $scene min]]
record hold_tns_ps  [ps [sta::total_negative_slack_scene_cmd $scene min]]

report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $out_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $out_dir/hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt

# ============================================================================
# Slice boundary registers
# ============================================================================

# Registers reached from a slice port through logic alone, on each side of
# the slice edge. Clock, reset and scan ports reach nearly every register
# and are left out.
set skipped_ports {core_clk core_rst_n test_mode scan_en scan_in scan_out}

proc is_register {cell} {
  global registers
  set master [get_property $cell ref_name]
  expr {[dict exists $registers [get_full_name $cell]] && ![string match fake* $master]}
}

proc cone {start_pins direction} {
  set found [dict create]
  set seen [dict create]
  set queue $start_pins
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set key [get_full_name $pin]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set next {}
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_hierarchical]} continue
      set side [get_property $other direction]
      if {($direction eq "forward" && $side eq "input") || ($direction eq "backward" && $side eq "output")} {
        lappend next $other
      }
    }
    foreach other $next {
      set cell [get_cells -of_objects $other]
      if {[string match {fake*} [get_property $cell ref_name]]} continue
      if {[string match {ICG*} [get_property $cell ref_name]]} continue
      if {[is_register $cell]} {
        dict set found [get_full_name $cell] 1
        continue
      }
      set through [expr {$direction eq "forward" ? "output" : "input"}]
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == $through"]
    }
  }
  return [dict keys $found]
}

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Insertion delay of a register is the mean of its early and late clock
# arrival, as the port budgets count it.
proc insertion {cells} {
  global clock_pins
  set values {}
  foreach cell $cells {
    if {![dict exists $clock_pins $cell]} continue
    set pin [dict get $clock_pins $cell]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "flat timing: no clock arrival at [get_full_name $pin]"
    }
    lappend values [expr {($early + $late) / 2.0}]
  }
  if {![llength $values]} {
    error "flat timing: no clocked register among [llength $cells] boundary cells"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [format %.1f [lindex $sorted 0]] [format %.1f $mean] \
    [format %.1f [lindex $sorted end]] [format %.1f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set boundary [open $out_dir/boundary_registers.txt w]
foreach slice $slices {
  set inner_in  {}
  set inner_out {}
  set outer_in  {}
  set outer_out {}
  foreach port [get_pins $slice/*] {
    set port_name [lindex [split [get_full_name $port] /] end]
    regsub {\[\d+\]$} $port_name {} base
    if {$base in $skipped_ports} continue
    set inner [get_nets -quiet [get_full_name $port]]
    if {$inner eq ""} continue
    if {[get_property $port direction] eq "input"} {
      lappend inner_in $inner
      lappend outer_in $port
    } else {
      lappend inner_out $inner
      lappend outer_out $port
    }
  }
  set slice_cells [concat \
    [cone [concat {*}[lmap net $inner_in {get_pins -of_objects $net}]] forward] \
    [cone [concat {*}[lmap net $inner_out {get_pins -of_objects $net}]] backward]]
  set top_cells [concat [cone $outer_in backward] [cone $outer_out forward]]
  set slice_cells [lsort -unique [lsearch -all -inline -glob $slice_cells $slice/*]]
  set top_cells [lsort -unique [lsearch -all -inline -not -glob $top_cells u_slice*]]
  foreach cell $slice_cells {
    puts $boundary "$slice slice $cell"
  }
  foreach cell $top_cells {
    puts $boundary "$slice top $cell"
  }
  record boundary $slice slice {*}[insertion $slice_cells]
  record boundary $slice top {*}[insertion $top_cells]
}
close $boundary

record complete
close $summary
