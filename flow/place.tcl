# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 4_pdn

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Collar multiplexers keep their cell, so that repair cannot split one into
# two levels in front of a macro input.
set collar_cells [get_cells -quiet -hierarchical *u_collar_mux.g_bit*]
if {[llength $collar_cells] > 0} {
  set_dont_touch $collar_cells
}

# ============================================================================
# Clock multiplexers at the clock pins
# ============================================================================

# The multiplexers that select the test clock stand on the rows next to the
# clock pins, fixed and kept, so that every clock reaches its tree's root
# without a long wire ahead of it and the trees start from one point.
if {[info exists clock_mux_pattern]} {
  set block [ord::get_db_block]
  set muxes {}
  foreach inst [$block getInsts] {
    if {[regexp $clock_mux_pattern [$inst getName]]} {
      lappend muxes $inst
    }
  }
  set pin_x 0
  set pin_y 0
  foreach port $clock_mux_ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $clock_mux_ports]}]
  set pin_y [expr {$pin_y / [llength $clock_mux_ports]}]

  # The row nearest the pins, and the cells that already stand on it
  set row ""
  foreach candidate [$block getRows] {
    set row_y [lindex [$candidate getOrigin] 1]
    if {$row eq "" || abs($row_y - $pin_y) < abs([lindex [$row getOrigin] 1] - $pin_y)} {
      set row $candidate
    }
  }
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set x [expr {$row_x + (($pin_x - $row_x) / $site) * $site}]
  foreach inst $muxes {
    set width [[$inst getMaster] getWidth]
    set free 0
    while {!$free} {
      set free 1
      foreach span $taken {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set free 0
          set x [expr {$row_x + (($x1 - $row_x + $site - 1) / $site) * $site}]
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    puts [format "place: %s at %.3f %.3f" [$inst getName] \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($row_y) / [$block getDbUnitsPerMicron]}]]
  }
  set_dont_touch [get_cells [lmap inst $muxes { $inst getName }]]
}

if {[file exists flow/$level.place.tcl]} { source flow/$level.place.tcl }

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_cell_usage > $report_dir/place_cells.rpt

save_stage 5_place
write_verilog $flow_dir/5_place.v
