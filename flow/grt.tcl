# ----------------------------------------------------------------------------
# grt.tcl
# Global routing, repair on global routes, antennas
# ----------------------------------------------------------------------------

source flow/corners.tcl
set clock_tree_built 1
load_stage 6_cts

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
# Straps over the south pins
# ============================================================================

# The M5 straps run to the die edge, and some south test pins were placed on
# the same M5 tracks before the grid existed, so pin and strap overlap. Each
# strap that covers a signal pin is cut back to just below the core, where
# it still meets the lowest rail.
set block       [ord::get_db_block]
set units       [$block getDbUnitsPerMicron]
set m5          [[$block getTech] findLayer M5]
set core_y0     [[$block getCoreArea] yMin]
set strap_start [expr {$core_y0 - round($strap_cut_margin * $units)}]
set pin_spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMin] < $core_y0} {
        lappend pin_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {round(0.048 * $units)}]
set cut_spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMin] >= $core_y0} continue
      set covers 0
      foreach span $pin_spans {
        lassign $span x0 x1
        if {$x1 + $clearance > [$box xMin] && $x0 - $clearance < [$box xMax]} {
          set covers 1
        }
      }
      if {!$covers} continue
      odb::dbSBox_create $swire $m5 [$box xMin] $strap_start [$box xMax] [$box yMax] \
        [$box getWireShapeType]
      lappend cut_spans [list [$box xMin] [$box xMax]]
      odb::dbSBox_destroy $box
    }
  }

  # The supply pin's shape at the cut strap's foot goes with it.
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m5 || [$box yMin] >= $core_y0} continue
        if {[list [$box xMin] [$box xMax]] in $cut_spans} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}
puts "grt: [llength $cut_spans] M5 straps cut back over south pins"

# ============================================================================
# M6 straps across the page-bank channels
# ============================================================================

# The grid leaves the channel between a page bank's two macros free of M6
# (see mkc_top.pdn.tcl), so the channel's M5 straps reached M7 only through
# the M6 straps above and below the 84 um macros. A level that sets
# page_channel_strap_window bridges the core grid's M6 straps across each
# channel within that window at the channel's middle, with the grid's own
# M5-M6 and M6-M7 vias at each crossing of a strap of the same net. This
# is done once the cells are placed, so that placement and tree stand as
# they were.
if {[info exists page_channel_strap_window]} {
  set tech    [$block getTech]
  set m6      [$tech findLayer M6]
  set m7      [$tech findLayer M7]
  set reach   [expr {round(2.0 * $units)}]
  set half    [expr {round($page_channel_strap_window * $units / 2)}]
  set pages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_cells} {
      lappend pages [$inst getBBox]
    }
  }
  set channels {}
  foreach left $pages {
    foreach right $pages {
      set gap [expr {[$right xMin] - [$left xMax]}]
      if {[$left yMin] != [$right yMin] || $gap <= 0 || $gap > round(20.0 * $units)} continue
      lappend channels [list [$left xMax] [$right xMin] [$left yMin] [$left yMax]]
    }
  }
  # The grid's vias, found by the layers and widths that they join
  proc grid_via {block pattern} {
    foreach via [$block getVias] {
      if {[regexp $pattern [$via getName]]} { return $via }
    }
    error "grt: no grid via matches $pattern"
  }
  set via56 [grid_via $block {^via5_6_216_288_}]
  set via67 [grid_via $block {^via6_7_544_288_}]
  set bridges 0
  set vias 0
  foreach name {VDD VSS} {
    set swire [lindex [[$block findNet $name] getSWires] 0]
    set boxes {}
    foreach sw [[$block findNet $name] getSWires] {
      foreach box [$sw getWires] { lappend boxes $box }
    }
    foreach channel $channels {
      lassign $channel cx0 cx1 cy0 cy1
      set middle [expr {($cy0 + $cy1) / 2}]
      foreach left $boxes {
        if {[$left isVia] || [$left getTechLayer] ne $m6} continue
        set y0 [$left yMin]
        set y1 [$left yMax]
        set yc [expr {($y0 + $y1) / 2}]
        if {abs($yc - $middle) > $half || [$left xMax] > $cx0 || [$left xMax] < $cx0 - $reach} continue
        set right ""
        foreach box $boxes {
          if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box yMin] == $y0 && [$box yMax] == $y1 &&
              [$box xMin] >= $cx1 && [$box xMin] <= $cx1 + $reach} {
            set right $box
          }
        }
        if {$right eq ""} continue
        set bx0 [$left xMax]
        set bx1 [$right xMin]
        odb::dbSBox_create $swire $m6 $bx0 $y0 $bx1 $y1 [$left getWireShapeType]
        incr bridges
        foreach box $boxes {
          if {[$box isVia] || [$box yMin] > $y0 || [$box yMax] < $y1} continue
          set xc [expr {([$box xMin] + [$box xMax]) / 2}]
          if {[$box getTechLayer] eq $m5 && [$box xMin] >= $bx0 && [$box xMax] <= $bx1} {
            odb::dbSBox_create $swire $via56 $xc $yc STRIPE
            incr vias
          } elseif {[$box getTechLayer] eq $m7 && [$box xMin] >= $bx0 && [$box xMax] <= $bx1} {
            odb::dbSBox_create $swire $via67 $xc $yc STRIPE
            incr vias
          }
        }
      }
    }
  }
  puts "grt: $bridges M6 straps bridged across [llength $channels] page-bank channels, $vias vias"
  if {$bridges == 0} {
    error "grt: page_channel_strap_window is set, and no strap was bridged"
  }
}

# ============================================================================
# Global route
# ============================================================================

# Without -allow_congestion the route stops on any overflow that is left,
# so a saved stage is always free of overflow.
# A level that lists its overflow as open may go on with it, so that the
# detailed router gets the chance to resolve it and the level is measured.
set congestion_words {}
if {[info exists route_allow_congestion] && $route_allow_congestion} {
  set congestion_words -allow_congestion
}
global_route -congestion_report_file $report_dir/grt_congestion.rpt {*}$congestion_words
estimate_parasitics -global_routing
report_corners grt_route

# ============================================================================
# Repair on global routes
# ============================================================================

# A level may leave repair to the later stages: repair on routes that still
# detour round congestion sizes for wires that the detailed router will not
# keep (route_repair 0 in its layout settings).
if {![info exists route_repair]} {
  set route_repair 1
}
if {$route_repair} {
  # Each round reroutes the nets that the repair touched, which can move
  # wires of late paths too, so the repair runs again on the new routes. The
  # rounds end once both corners meet, or when a round gains nothing.
  proc worst_slack_ps {side} {
    set worst 1e30
    foreach scene [sta::scenes] {
      set worst [expr {min($worst, [sta::worst_slack_scene $scene $side] * 1e12)}]
    }
    return $worst
  }

  set previous [worst_slack_ps max]
  for {set round 1} {$round <= $repair_rounds} {incr round} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt \
      {*}$congestion_words
    estimate_parasitics -global_routing
    report_corners grt_round$round

    set setup [worst_slack_ps max]
    set hold  [worst_slack_ps min]
    if {$setup >= 0 && $hold >= 0} break
    if {$setup <= $previous} {
      puts "grt: round $round gained nothing on setup ($previous to $setup ps), repair stops"
      break
    }
    set previous $setup
  }

  # Repair's last moves can leave a driver on a longer route than it was sized
  # for. A closing pass mends slew and capacitance on the final routes, and
  # setup and hold behind them.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion.rpt \
    {*}$congestion_words
  estimate_parasitics -global_routing
  report_corners grt_electrical
}
check_placement -verbose

# ============================================================================
# Antennas
# ============================================================================

set antenna_count [check_antennas -report_file $report_dir/grt_antenna.rpt]
puts "grt: $antenna_count antenna violations on global routes"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  check_antennas -report_file $report_dir/grt_antenna.rpt
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_corners grt
report_paths grt
report_wire_length -global_route -summary

save_stage 7_grt
