# ----------------------------------------------------------------------------
# mkc_top.place.tcl
# Placement regions of the spine units
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Repeaters of x2 and x3 drive the spine's long nets poorly (see the top's
# layout settings), so placement repair leaves them out as well.
set_dont_use {BUFx2_ASAP7* BUFx3_ASAP7*}

proc box_um {box} {
  global units
  list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
       [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]
}

# A region first holds the registers whose names match its patterns, and
# then the logic of their cones (see Members).
proc add_region {name boxes} {
  global block
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [block_um $x0] [block_um $y0] [block_um $x1] [block_um $y1]
    puts [format "place: region %s box %.2f %.2f %.2f %.2f" $name $x0 $y0 $x1 $y1]
  }
  return $region
}

# ============================================================================
# Outline by query
# ============================================================================

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set slice_box [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mkc_slice"} continue
  regexp {u_slice(\d)} [$inst getName] -> slice
  dict set slice_box $slice [box_um [$inst getBBox]]
}

set page_box [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_cells} continue
  regexp {g_bank\D*(\d)} [$inst getName] -> bank
  set kind [expr {$master eq "fakeram_256x128" ? "tag" : "entry"}]
  dict set page_box $bank $kind [box_um [$inst getBBox]]
}

lassign [dict get $slice_box 0] west_x0 low_y0 west_x1 low_y1
lassign [dict get $slice_box 1] - high_y0 - high_y1
lassign [dict get $slice_box 2] east_x0 - east_x1 -

# ============================================================================
# Edge channels
# ============================================================================

# The edge channels hold the port registers and the buffers of the wires
# that cross the slice columns. Each west pin group gets the stretch of the
# west channel beside its pins, for its request edge registers and the last
# two result stages (W2 and the output register), and the east channel beside the east pins holds
# the fetch output queue and the completion input skid. The pins fill the
# whole west edge, so the west regions cover the channel from end to end.
# The rest of the east channel takes a soft blockage, which keeps global
# placement out while repair can still put buffers there.
set west_groups [dict create]
set east_y0 1e9
set east_y1 -1e9
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [box_um [$bterm getBBox]] - py0 - py1
  if {[regexp {^(req|res)(\d)_} $name -> - port]} {
    dict lappend west_groups $port $py0 $py1
  } elseif {[regexp {^inv_} $name]} {
    dict lappend west_groups inv $py0 $py1
  } elseif {[regexp {^(fetch|cpl)_} $name]} {
    set east_y0 [expr {min($east_y0, $py0)}]
    set east_y1 [expr {max($east_y1, $py1)}]
  }
}

# Group boxes meet halfway between the outer pins of neighbouring groups.
set group_spans {}
dict for {group ys} $west_groups {
  lappend group_spans [list $group [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set group_spans [lsort -real -index 1 $group_spans]
set regions {}
set count [llength $group_spans]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $group_spans $i] group gy0 gy1
  if {$i == 0} {
    set y0 $core_y0
  } else {
    set y0 [expr {([lindex $group_spans $i-1 2] + $gy0) / 2}]
  }
  if {$i == $count - 1} {
    set y1 $core_y1
  } else {
    set y1 [expr {($gy1 + [lindex $group_spans $i+1 1]) / 2}]
  }
  if {$group eq "inv"} {
    set patterns {{^u_inv_port\.edge_} {^u_inv_done\.done_}}
  } else {
    set patterns [list "^g_port\\\[$group\\\]\\.u_port\\.edge_" "^u_res_xbar\\.g_(edge|out)\\\[$group\\\]\\."]
  }
  lappend regions [add_region west_$group [list [list $core_x0 $y0 $west_x0 $y1]]] $patterns
}

lappend regions [add_region east [list [list $east_x1 $east_y0 $core_x1 $east_y1]]] \
  {{^u_fetch_arb\.u_out\.} {^u_cpl_router\.u_skid\.}}
foreach box [list [list $east_x1 $core_y0 $core_x1 $east_y0] [list $east_x1 $east_y1 $core_x1 $core_y1]] {
  create_blockage -region $box -soft
  puts [format "place: soft blockage %.2f %.2f %.2f %.2f" {*}$box]
}


# ============================================================================
# Centre of the spine: crossbars, route queue and arbiters
# ============================================================================

# The centre holds the gap between the two middle bank rows, the slice
# channels beside it and the column between the bank pairs.
set middle_y0 0.0
set middle_y1 1e9
set column_x0 0.0
set column_x1 1e9
dict for {bank kinds} $page_box {
  lassign [dict get $kinds tag]   tx0 ty0 tx1 ty1
  set bank_height [expr {$ty1 - $ty0}]
  lassign [dict get $kinds entry] ex0 - ex1 -
  if {$ty1 <= ($low_y1 + $high_y0) / 2} {
    set middle_y0 [expr {max($middle_y0, $ty1)}]
  } else {
    set middle_y1 [expr {min($middle_y1, $ty0)}]
  }
  if {$ex0 > $tx0} {
    set column_x0 [expr {max($column_x0, $ex1)}]
  } else {
    set column_x1 [expr {min($column_x1, $ex0)}]
  }
}
set column_y0 [expr {$middle_y0 - $bank_height}]
set column_y1 [expr {$middle_y1 + $bank_height}]
# The west end of the centre holds the core reset synchronizer, whose
# release reaches the west and east edge registers alike from there, and
# the buffers of the ports whose pins stand beside the middle of the west
# edge. The centre takes what the edge and slice regions leave, so it is
# matched last.
set west_end_x1 [expr {$west_x1 + 40.0}]
set west_end_entry [list [add_region west_end [list [list $west_x1 $middle_y0 $west_end_x1 $middle_y1]]] \
  {{^u_reset\.u_core_sync\.} {^u_inv_port\.u_buffer\.}}]

set centre_entry [list [add_region centre [list \
  [list $west_end_x1 $middle_y0 $east_x0 $middle_y1] \
  [list $column_x0 $column_y0 $column_x1 $middle_y0] \
  [list $column_x0 $middle_y1 $column_x1 $column_y1]]] \
  {{^u_req_xbar\.} {^u_res_xbar\.} {^u_cpl_router\.} {^u_inv_done\.} {^u_fetch_arb\.}}]

# The top's detailed route left its last violations where the column meets
# the middle band, at crossbar logic packed to the column's mouth, and the
# global route overflowed there alone. Partial blockages cap the density of
# cells at both mouths of the column and across the band beside them. They
# steer global placement only: the placement check counts the fixed tap
# cells under them as faults.
set junction_boxes [list \
  [list $column_x0 [expr {$middle_y0 - $junction_depth}] $column_x1 $middle_y0] \
  [list [expr {$column_x0 - $junction_margin}] $middle_y0 [expr {$column_x1 + $junction_margin}] $middle_y1] \
  [list $column_x0 $middle_y1 $column_x1 [expr {$middle_y1 + $junction_depth}]]]
set junction_blockages {}
foreach box $junction_boxes {
  lappend junction_blockages [create_blockage -region $box -max_density $junction_density]
  puts [format "place: blockage at %d%% density %.2f %.2f %.2f %.2f" $junction_density {*}$box]
}

# ============================================================================
# Transport registers at the slices' spine-edge pins
# ============================================================================

# These take no region either. Their wires hold them beside the slice pins.
set transport_patterns {}
set pipes_per_slice 0
foreach mterm [[[$block findInst u_slice0] getMaster] getMTerms] {
  if {[string match {lk_valid*} [$mterm getName]]} {
    incr pipes_per_slice
  }
}

foreach slice [dict keys $slice_box] {
  set patterns [list "^u_cpl_router\\.g_slice\\\[$slice\\\]\\."]
  for {set bank 0} {$bank < $pipes_per_slice} {incr bank} {
    set pipe [expr {$slice * $pipes_per_slice + $bank}]
    lappend patterns "^u_req_xbar\\.g_link\\\[$pipe\\\]\\." "^u_res_xbar\\.g_rel\\\[$pipe\\\]\\." \
      "^u_fetch_arb\\.g_pipe\\\[$pipe\\\]\\.ready_pin" "^u_inv_done\\.invd_credit\\\[$pipe\\\]" \
      "^u_inv_done\\.g_pin\\\[$pipe\\\]\\."
  }
  lappend transport_patterns {*}$patterns
}

# Test pins of each slice, on its south edge: the last BIST broadcast copy
# and the first register of the fail bits. They stand at the spine end of
# the channel below the pins, outside the column, because an open box in a
# channel took the repair buffers that the channel blockages keep out
# elsewhere, and the buses followed them into the channel.
set slice_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mkc_slice"} {
    regexp {u_slice(\d)} [$inst getName] -> slice
    dict set slice_insts $slice $inst
  }
}
dict for {slice inst} $slice_insts {
  set x0 1e9
  set x1 -1e9
  foreach iterm [$inst getITerms] {
    if {![string match {bist_*} [[$iterm getMTerm] getName]]} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set x0 [expr {min($x0, $px0)}]
    set x1 [expr {max($x1, $px1)}]
    set pin_y $py0
  }
  set width [expr {$x1 - $x0 + 20.0}]
  lassign [box_um [$inst getBBox]] sx0 - sx1 -
  if {[$inst getOrient] eq "R0"} {
    set bx0 $sx1
    set bx1 [expr {$sx1 + $width}]
  } else {
    set bx0 [expr {$sx0 - $width}]
    set bx1 $sx0
  }
  lappend regions [add_region test_$slice [list \
    [list $bx0 [expr {max($core_y0, $pin_y - $channel)}] $bx1 $pin_y]]] \
    [list "^u_bist_fanout\\.g_slice\\\[$slice\\\]\\.ctl" "^g_fail\\\[$slice\\\]\\."]
}

# ============================================================================
# Page banks
# ============================================================================

# Each bank's logic stands between its two macros and in a margin above and
# below them. The gaps between the west bank rows hold the port buffers.
set bottom_gap 1e9
dict for {bank kinds} $page_box {
  set bottom_gap [expr {min($bottom_gap, [lindex [dict get $kinds tag] 1] - $core_y0)}]
}
set south_y1 [expr {$core_y0 + $bottom_gap / 2}]
set west_bank_spans {}

dict for {bank kinds} $page_box {
  lassign [dict get $kinds tag]   tx0 ty0 tx1 ty1
  lassign [dict get $kinds entry] ex0 - ex1 -
  set walls [list $south_y1 $core_y1 $middle_y0 $middle_y1]
  dict for {other okinds} $page_box {
    lassign [dict get $okinds tag] ox0 oy0 - oy1
    if {$other != $bank && abs($ox0 - $tx0) < 1.0} {
      lappend walls [expr {($oy1 + $ty0) / 2}] [expr {($oy0 + $ty1) / 2}]
    }
  }
  set y0 $core_y0
  set y1 $core_y1
  foreach wall $walls {
    if {$wall <= $ty0 + 1e-3} {
      set y0 [expr {max($y0, $wall)}]
    }
    if {$wall >= $ty1 - 1e-3} {
      set y1 [expr {min($y1, $wall)}]
    }
  }
  set y0 [expr {max($y0, $ty0 - $bank_margin)}]
  set y1 [expr {min($y1, $ty1 + $bank_margin)}]
  set x0 [expr {min($tx0, $ex0)}]
  set x1 [expr {max($tx1, $ex1)}]
  lappend regions [add_region bank_$bank [list [list $x0 $y0 $x1 $y1]]] \
    [list "^g_bank\\\[$bank\\\]\\."]
  if {$tx0 < $ex0} {
    lappend west_bank_spans [list $y0 $y1]
  }
}

# ============================================================================
# Port buffers in the gaps between the west bank rows
# ============================================================================

# Each request port's buffer, whose head is its T2 register, takes the gap
# nearest its pins with the first result transport register (W1) of the
# same port, so that both cross the slice column on the bands beside the
# port's pins, or the west end of the centre where that is nearer.
# Between two banks a buffer keeps to the west 50 um of the gap, near the
# wires that cross the slice column from its pins. The gap below the lowest
# bank and the one above the highest also take the column between the bank
# pairs outside the centre. The invalidate port's buffer stands at the west
# end of the centre.
set west_bank_spans [lsort -real -index 0 $west_bank_spans]
set port_gap_width 50.0
set gaps {}
set previous_y1 $south_y1
foreach span $west_bank_spans {
  lassign $span y0 y1
  if {$y0 - $previous_y1 > 1.0 && !($previous_y1 >= $middle_y0 - 1e-3 && $y0 <= $middle_y1 + 1e-3)} {
    if {$previous_y1 == $south_y1} {
      set boxes [list [list $west_x1 $previous_y1 $column_x0 $y0] \
        [list $column_x0 $south_y1 $column_x1 $column_y0]]
    } else {
      set boxes [list [list $west_x1 $previous_y1 [expr {$west_x1 + $port_gap_width}] $y0]]
    }
    lappend gaps [list [expr {($previous_y1 + $y0) / 2}] $boxes]
  }
  set previous_y1 $y1
}
lappend gaps [list [expr {($previous_y1 + $core_y1) / 2}] [list \
  [list $west_x1 $previous_y1 $column_x0 $core_y1] \
  [list $column_x0 $column_y1 $column_x1 $core_y1]]]

set middle_centre [expr {($middle_y0 + $middle_y1) / 2}]
set gap_patterns [dict create]
foreach entry $group_spans {
  lassign $entry group gy0 gy1
  if {$group eq "inv"} continue
  set pattern "^(g_port\\\[$group\\\]\\.u_port\\.u_buffer|u_res_xbar\\.g_west\\\[$group\\\])\\."
  set pin_y [expr {($gy0 + $gy1) / 2}]
  set best 0
  for {set i 1} {$i < [llength $gaps]} {incr i} {
    if {abs([lindex $gaps $i 0] - $pin_y) < abs([lindex $gaps $best 0] - $pin_y)} {
      set best $i
    }
  }
  if {abs($middle_centre - $pin_y) < abs([lindex $gaps $best 0] - $pin_y)} {
    lset west_end_entry 1 end+1 $pattern
  } else {
    dict lappend gap_patterns $best $pattern
  }
}
dict for {index patterns} $gap_patterns {
  lappend regions [add_region ports_$index [lindex $gaps $index 1]] $patterns
}

lappend regions {*}$west_end_entry

# ============================================================================
# South of the spine: ring node, BIST controller, its fail registers, the
# root of its broadcast and the ready enables, which take the BIST mode
# ============================================================================

lappend regions [add_region south [list [list $west_x1 $core_y0 $east_x0 $south_y1]]] \
  {{^u_ring_node\.} {^u_bist_ctrl\.} {^bist_fail_q} {^u_bist_fanout\.root} {^open_(west|east|count)_q}
   {^scrub_row_q}}

# ============================================================================
# Channels of the slice columns
# ============================================================================

# The channels above, between and below the slices of each column take only
# the registers of the regions set in them. Logic placed there had every net
# to the spine cross the column, and the west column ran out of tracks.
# Repair buffers placed there pulled the buses that cross a column off the
# bands and into the middle channel, which overflowed by about 4,400 tracks
# in the east column, so the blockages are hard.
foreach {x0 x1} [list $west_x0 $west_x1 $east_x0 $east_x1] {
  foreach {y0 y1} [list $core_y0 $low_y0 $low_y1 $high_y0 $high_y1 $core_y1] {
    if {$y1 <= $y0} continue
    set pieces [list [list $x0 $x1]]
    foreach region [[ord::get_db_block] getRegions] {
      foreach box [$region getBoundaries] {
        lassign [box_um $box] bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} continue
        set next {}
        foreach piece $pieces {
          lassign $piece px0 px1
          if {$bx0 > $px0} { lappend next [list $px0 [expr {min($px1, $bx0)}]] }
          if {$bx1 < $px1} { lappend next [list [expr {max($px0, $bx1)}] $px1] }
        }
        set pieces $next
      }
    }
    # The tap cells stay outside, so each piece is split at their columns.
    set tap_spans {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
      lassign [box_um [$inst getBBox]] tx0 ty0 tx1 ty1
      if {$ty1 <= $y0 || $ty0 >= $y1 || $tx1 <= $x0 || $tx0 >= $x1} continue
      lappend tap_spans [list $tx0 $tx1]
    }
    set tap_spans [lsort -real -index 0 $tap_spans]
    foreach piece $pieces {
      lassign $piece px0 px1
      set start $px0
      foreach span [concat $tap_spans [list [list $px1 $px1]]] {
        lassign $span tx0 tx1
        if {$tx1 <= $start || $tx0 > $px1} continue
        set end [expr {min($tx0, $px1)}]
        if {$end - $start >= 1.0} {
          create_blockage -region [list $start $y0 $end $y1]
        }
        set start [expr {max($start, $tx1)}]
      }
      puts [format "place: blockage %.2f %.2f %.2f %.2f between %d tap cells" \
        $px0 $y0 $px1 $y1 [llength $tap_spans]]
    }
  }
}

# ============================================================================
# Members
# ============================================================================

# The registers at the slices' pins and the BIST broadcast copies along
# the spine take no region. They go where their
# wires pull them, and the cones below leave them there.
lappend regions {} [concat {{^u_bist_fanout\.g_(bank|slice)\[\d+\]\.(lead|mid)}} \
  $transport_patterns]
lappend regions {*}$centre_entry

set members [dict create]
set floating {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {region patterns} $regions {
    set hit 0
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      if {$region ne ""} {
        $region addInst $inst
        dict incr members [$region getName]
      } else {
        lappend floating [$inst getName]
      }
      break
    }
  }
}
dict for {name count} $members {
  puts "place: region $name holds $count instances"
}
puts "place: [llength $floating] port and transport instances take no region"

# Logic takes the region of the registers that it feeds, working back from
# them through the cones, so that a multiplexer stands with the register
# behind it and no cone is left outside its region. Only cells that feed no
# region then take the region of the cells that drive them. The placer keeps
# other cells out of every region. Nets of many pins (resets, enables) are
# not counted.
set owner [dict create]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    dict set owner [$inst getName] [$region getName]
  }
}
foreach name $floating {
  dict set owner $name ""
}
foreach direction {loads drivers} {
  for {set pass 0} {$pass < 40} {incr pass} {
    set chosen {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $owner $name] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
        if {[$iterm isOutputSignal] != ($direction eq "loads")} continue
        foreach other [$net getITerms] {
          set peer_name [[$other getInst] getName]
          if {$peer_name ne $name && [dict exists $owner $peer_name]} {
            dict incr votes [dict get $owner $peer_name]
          }
        }
      }
      set best ""
      set most 0
      dict for {region count} $votes {
        if {$count > $most} {
          set best $region
          set most $count
        }
      }
      if {$best ne ""} {
        lappend chosen $inst $best
      }
    }
    foreach {inst region} $chosen {
      [$block findRegion $region] addInst $inst
      dict set owner [$inst getName] $region
    }
    puts "place: pass $pass by $direction adds [expr {[llength $chosen] / 2}] cells to regions"
    if {[llength $chosen] == 0} break
  }
}

# ============================================================================
# Upper layers for long nets
# ============================================================================

# A wire that crosses a slice can only run on M6, and the long runs along
# the spine go on M7. The kit's average signal wire (setRC) is close to M3
# and M4 and makes these wires look three times slower than they are, so
# repair had buffered them, and the buffers, which can't stand over a
# slice, led the nets round through the channels. Placement and its repair
# estimate every signal wire on M6 and M7. After global placement the long
# nets that cross a slice are kept off the lowest layers by rule, so the
# router stays near the estimate, and later stages that read the kit's
# average price these nets by their layers still.
set_wire_rc -signal -layers {M6 M7}

# Only nets whose pins lie on both sides of a slice, or over it, are held
# there. Held as well, the spine's own long nets (28,116 nets over 40 um in
# all) took 72% of the detailed route's wire onto M6 and M7, whose tracks
# in the spine centre then ran out (over a million violations).
proc crosses_slice {box} {
  global slice_box units slice_cross_margin
  dict for {slice outline} $slice_box {
    lassign $outline x0 y0 x1 y1
    set x0 [expr {round(($x0 + $slice_cross_margin) * $units)}]
    set y0 [expr {round(($y0 + $slice_cross_margin) * $units)}]
    set x1 [expr {round(($x1 - $slice_cross_margin) * $units)}]
    set y1 [expr {round(($y1 - $slice_cross_margin) * $units)}]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

proc route_long_nets_high {} {
  global upper_layers upper_net_length
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set long_nets {}
  set spine_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    set box [$net getTermBBox]
    set length [expr {double([$box getDX] + [$box getDY]) / $units}]
    if {$length <= $upper_net_length} continue
    if {[crosses_slice $box]} {
      lappend long_nets [get_nets [$net getName]]
    } else {
      incr spine_nets
    }
  }
  route_nets_on_layers $upper_layers $long_nets
  puts [format "place: %d nets over %.0f um cross a slice and route on %s, %d others left free" \
    [llength $long_nets] $upper_net_length $upper_layers $spine_nets]
}

# ============================================================================
# Regions for global placement only
# ============================================================================

# The regions hold only while global placement runs. Repairs add cells that
# belong to no region, and legalization would push those out of every
# region, far from the logic that they serve.
# The placer's own estimate of the routes put the top 1% of the die at 12.5
# times its target, and the first global route overflowed where the
# crossbars stand at only 55% density: their wires, not their cells, fill
# the centre. Routability-driven placement swells cells where routes crowd.
rename global_placement global_placement_in_regions
proc global_placement {args} {
  global_placement_in_regions -routability_driven {*}$args
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "place: regions released after global placement"
  global junction_blockages
  foreach blockage $junction_blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "place: junction blockages released after global placement"
  route_long_nets_high
}


# ============================================================================
# Scan strips
# ============================================================================

# The edge channels' flops and the spine's shared the outer scan strips, so
# the snake crossed a slice column at each step: on the final layout of
# 94e808d 452 scan wires crossed the west column, on the M6 bands that
# the port buses fill. The stitch cuts its strips where the flops stand over
# this far apart in x (um). At placement the nets that cross the west column
# fell from 5,433 to 4,793 and those that cross the east one from 1,051 to
# 259 (record top-verdict-2026-12-25).
set scan_strip_gap 100.0
