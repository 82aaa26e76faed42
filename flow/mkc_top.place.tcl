# ----------------------------------------------------------------------------
# mkc_top.place.tcl
# Placement regions of the spine units
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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

# Pin stretches of the west groups and the east edge
proc pin_span {patterns} {
  global block units
  set y0 1e9
  set y1 -1e9
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    set box [$bterm getBBox]
    set y0 [expr {min($y0, double([$box yMin]) / $units)}]
    set y1 [expr {max($y1, double([$box yMax]) / $units)}]
  }
  list $y0 $y1
}

# ============================================================================
# West edge: port skids, T2 and R2 registers
# ============================================================================

set regions {}
foreach group $west_groups {
  if {$group eq "inv"} {
    lassign [pin_span {inv_*}] y0 y1
    set patterns {{^u_inv_port\.} {^u_inv_done\.done_}}
  } else {
    lassign [pin_span [list req${group}_* res${group}_*]] y0 y1
    set patterns [list "^g_port\\\[$group\\\]\\." "^u_res_xbar\\.g_out\\\[$group\\\]\\."]
  }
  set y0 [expr {max($core_y0, $y0 - 2.0)}]
  set y1 [expr {min($core_y1, $y1 + 2.0)}]
  lappend regions [add_region west_$group [list [list $core_x0 $y0 $west_x0 $y1]]] $patterns
}

# ============================================================================
# East edge: completion skid and fetch output queue
# ============================================================================

lassign [pin_span {fetch_* cpl_*}] y0 y1
lappend regions [add_region east_edge [list [list $east_x1 $y0 $core_x1 $y1]]] \
  {{^u_cpl_router\.u_skid\.} {^u_fetch_arb\.u_out\.} {^u_fetch_arb\.out_ready}}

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
# The centre takes what the edge and slice regions leave, so it is matched
# last.
set centre_entry [list [add_region centre [list \
  [list $west_x1 $middle_y0 $east_x0 $middle_y1] \
  [list $column_x0 $column_y0 $column_x1 $middle_y0] \
  [list $column_x0 $middle_y1 $column_x1 $column_y1]]] \
  {{^u_req_xbar\.} {^u_res_xbar\.} {^u_cpl_router\.} {^u_inv_done\.} {^u_fetch_arb\.}}]

# ============================================================================
# West end of the middle channel: result transport registers
# ============================================================================

set junction_length 60.0
lappend regions [add_region west_channel [list \
  [list $west_x0 $low_y1 [expr {$west_x0 + $junction_length}] $high_y0]]] \
  {{^u_res_xbar\.g_west\[}}

# ============================================================================
# Beside each slice: transport registers at its spine-edge pins
# ============================================================================

set pipes_per_slice 0
foreach mterm [[[$block findInst u_slice0] getMaster] getMTerms] {
  if {[string match {lk_valid*} [$mterm getName]]} {
    incr pipes_per_slice
  }
}

dict for {slice box} $slice_box {
  lassign $box x0 y0 x1 y1
  if {$y1 <= $middle_y1} {
    set y1 $middle_y0
  } else {
    set y0 $middle_y1
  }
  if {$slice < 2} {
    set strip [list $x1 $y0 [expr {$x1 + $channel}] $y1]
  } else {
    set strip [list [expr {$x0 - $channel}] $y0 $x0 $y1]
  }
  set patterns [list "^u_cpl_router\\.g_slice\\\[$slice\\\]\\."]
  for {set bank 0} {$bank < $pipes_per_slice} {incr bank} {
    set pipe [expr {$slice * $pipes_per_slice + $bank}]
    lappend patterns "^u_req_xbar\\.g_link\\\[$pipe\\\]\\." "^u_res_xbar\\.g_rel\\\[$pipe\\\]\\." \
      "^u_fetch_arb\\.g_pipe\\\[$pipe\\\]\\.ready_pin" "^u_inv_done\\.invd_credit\\\[$pipe\\\]"
  }
  lappend regions [add_region slice_$slice [list $strip]] $patterns
}

# Test pins of each slice, on its south edge: the last BIST broadcast copy
# and the first register of the fail bits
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
  lappend regions [add_region test_$slice [list \
    [list [expr {$x0 - 10.0}] [expr {max($core_y0, $pin_y - $channel)}] [expr {$x1 + 10.0}] $pin_y]]] \
    [list "^u_bist_fanout\\.g_slice\\\[$slice\\\]\\.ctl" "^g_fail\\\[$slice\\\]\\."]
}

# ============================================================================
# Page banks
# ============================================================================

# Each bank's logic stands between its two macros and in the gaps above and
# below them, up to halfway to the next bank of its column. The middle gap
# belongs to the centre, and the lowest gap is shared with the south units.
set bottom_gap 1e9
dict for {bank kinds} $page_box {
  set bottom_gap [expr {min($bottom_gap, [lindex [dict get $kinds tag] 1] - $core_y0)}]
}
set south_y1 [expr {$core_y0 + $bottom_gap / 2}]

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
  set x0 [expr {min($tx0, $ex0)}]
  set x1 [expr {max($tx1, $ex1)}]
  lappend regions [add_region bank_$bank [list [list $x0 $y0 $x1 $y1]]] \
    [list "^g_bank\\\[$bank\\\]\\."]
}

# ============================================================================
# South of the spine: ring node and BIST controller
# ============================================================================

lappend regions [add_region south [list [list $west_x1 $core_y0 $east_x0 $south_y1]]] \
  {{^u_ring_node\.} {^u_bist_ctrl\.}}

# ============================================================================
# Members
# ============================================================================

lappend regions {*}$centre_entry

set members [dict create]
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
      $region addInst $inst
      dict incr members [$region getName]
      break
    }
  }
}
dict for {name count} $members {
  puts "place: region $name holds $count instances"
}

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
# Regions for global placement only
# ============================================================================

# The regions hold only while global placement runs. Repairs add cells that
# belong to no region, and legalization would push those out of every
# region, far from the logic that they serve.
rename global_placement global_placement_in_regions
proc global_placement {args} {
  global_placement_in_regions {*}$args
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "place: regions released after global placement"
}

