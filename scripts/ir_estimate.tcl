# ----------------------------------------------------------------------------
# ir_estimate.tcl
# Static IR estimate on the placed grid
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 5_place
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set supply 0.63
set report_dir build/checks/ir
file mkdir $report_dir

# ============================================================================
# Power
# ============================================================================

set_power_activity -input -activity 0.1
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Each macro draws its Liberty power and the stated figure on top. At the
# top a slice draws what its own estimate found.
set stated_mw [dict create fakeram_256x128 3.5 fakeram7_256x256 6.0 fakeregfile_64x64 1.2]
set slice_mw 0.0
if {$design eq "mkc_top"} {
  set slice_report $report_dir/mkc_slice.rpt
  if {![file exists $slice_report]} {
    error "ir: the slice estimate $slice_report must run first"
  }
  set handle [open $slice_report]
  regexp {total_mw\s+([\d.]+)} [read $handle] -> slice_mw
  close $handle
}

set macro_mw 0.0
set liberty_mw 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $stated_mw $master]} {
    set liberty [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]
    set power [expr {$liberty + [dict get $stated_mw $master] * 1e-3}]
  } elseif {$master eq "mkc_slice"} {
    set liberty [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]
    set power [expr {$slice_mw * 1e-3}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
  set macro_mw [expr {$macro_mw + $power * 1e3}]
  set liberty_mw [expr {$liberty_mw + $liberty * 1e3}]
  incr macro_count
}
set design_mw [expr {[lindex [sta::design_power [sta::cmd_corner]] 3] * 1e3}]
set total_mw  [expr {$design_mw - $liberty_mw + $macro_mw}]

# ============================================================================
# Sources
# ============================================================================

# A slice is fed where the top's M7 straps cross its M6 supply straps. The
# top is fed on its M7 straps at the crossings of a 23.04 um grid, which
# stands for the chip's upper grid.
proc write_sources {net_name layer_name step path volts} {
  global block units
  set net [$block findNet $net_name]
  set handle [open $path w]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      set x0 [expr {double([$box xMin]) / $units}]
      set y0 [expr {double([$box yMin]) / $units}]
      set x1 [expr {double([$box xMax]) / $units}]
      set y1 [expr {double([$box yMax]) / $units}]
      set size [expr {min($x1 - $x0, $y1 - $y0)}]
      if {$x1 - $x0 > $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        for {set x [expr {ceil($x0 / $step) * $step}]} {$x <= $x1} {set x [expr {$x + $step}]} {
          puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          incr count
        }
      } else {
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {ceil($y0 / $step) * $step}]} {$y <= $y1} {set y [expr {$y + $step}]} {
          puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
          incr count
        }
      }
    }
  }
  close $handle
  return $count
}

if {$design eq "mkc_slice"} {
  set feed_layer M6
  set feed_step  5.76
} else {
  set feed_layer M7
  set feed_step  23.04
}

# ============================================================================
# Analysis
# ============================================================================

set report [open $report_dir/$design.rpt w]
puts $report [format "design     %s" $design]
puts $report [format "supply_v   %.3f" $supply]
puts $report [format "macros     %d" $macro_count]
puts $report [format "macro_mw   %.2f" $macro_mw]
foreach {net_name volts} [list VDD $supply VSS 0.0] {
  set sources $report_dir/$design.$net_name.vsrc
  set count [write_sources $net_name $feed_layer $feed_step $sources $volts]
  if {$count == 0} {
    error "ir: no $feed_layer straps on $net_name to feed"
  }
  set voltages $report_dir/$design.$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Worst pin voltage from the file, so the figure does not rest on the log
  set handle [open $voltages]
  set worst $volts
  set pins 0
  foreach line [split [read $handle] \n] {
    set fields [split $line ,]
    if {[llength $fields] < 3} continue
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} continue
    incr pins
    if {$net_name eq "VDD"} {
      set worst [expr {min($worst, $value)}]
    } else {
      set worst [expr {max($worst, $value)}]
    }
  }
  close $handle
  if {$pins == 0} {
    error "ir: no pin voltages in $voltages"
  }
  set drop [expr {abs($volts - $worst)}]
  puts $report [format "net %-4s sources %5d pins %7d worst_v %.5f drop_mv %.3f drop_pct %.3f" \
    $net_name $count $pins $worst [expr {$drop * 1e3}] [expr {100 * $drop / $supply}]]
}
puts $report [format "cells_mw   %.2f" [expr {$design_mw - $liberty_mw}]]
puts $report [format "total_mw   %.2f" $total_mw]
close $report
