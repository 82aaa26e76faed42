# ----------------------------------------------------------------------------
# mkc_top.pdn.tcl
# Top grid: rails, M5 and M6 straps in the spine, M7 over the die
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

# M6 band tracks across the slice columns
# The grid would otherwise fill each slice's free M6 bands with straps,
# which leaves the buses that cross a column only the channels. Each band
# is blocked on M6 from the die edge to the spine, through the edge and
# spine channels, while the grid is built, and freed again after it.
set block  [ord::get_db_block]
set m6     [[$block getTech] findLayer M6]
set die_x1 [[$block getDieArea] xMax]
set pdn_temporary_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mkc_slice"} continue
  set box [$inst getBBox]
  set gap [block_um $channel]
  if {[$inst getOrient] eq "R0"} {
    set x0 0
    set x1 [expr {[$box xMax] + $gap}]
  } else {
    set x0 [expr {[$box xMin] - $gap}]
    set x1 $die_x1
  }
  for {set band [block_um $band_offset]} {$band + [block_um $band_height] <= [$box dy]} \
      {incr band [block_um $band_pitch]} {
    set y0 [expr {[$box yMin] + $band}]
    lappend pdn_temporary_obstructions \
      [odb::dbObstruction_create $block $m6 $x0 $y0 $x1 [expr {$y0 + [block_um $band_height]}]]
  }
}
puts "pdn: [llength $pdn_temporary_obstructions] M6 bands kept free of straps"

# The read data of a page bank's two macros meet in the channel between
# them. M6 straps there took about half the tracks of each gcell that they
# crossed, and the detailed route of two layouts ended with 52 and 96
# violations (M6 shorts, more nets than tracks) at bank 2's facing pins.
# The channels are kept free of M6 but for two pairs of straps, which cross
# just above the macros' read-data and write-data pins, on the heights of
# the straps over the macros. Without them the channel's M5 straps were fed
# only from the M6 straps 84 um apart above and below the bank, and its
# cells drew the top's worst drop (31 mV against 4 mV elsewhere).
set core_y0 [[$block getCoreArea] yMin]
set pair_height [block_um [expr {2 * $m6_width + $m6_spacing}]]

# Lowest pair of M6 straps that starts at or above y, from its lower edge
# to its upper edge
proc page_window {y} {
  global core_y0 m6_offset m6_pitch m6_width pair_height
  set first [expr {$core_y0 + [block_um [expr {$m6_offset - $m6_width / 2}]]}]
  set pitch [block_um $m6_pitch]
  set low [expr {$first + int(ceil(double($y - $first) / $pitch)) * $pitch}]
  return [list $low [expr {$low + $pair_height}]]
}

proc bus_top {insts bus} {
  set top {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]]} continue
      set y [[$iterm getBBox] yMax]
      if {$top eq {} || $y > $top} {
        set top $y
      }
    }
  }
  if {$top eq {}} {
    error "pdn: no $bus pins on the page macros"
  }
  return $top
}

set pages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_cells} {
    lappend pages $inst
  }
}
set page_windows {}
foreach left $pages {
  foreach right $pages {
    set left_box  [$left getBBox]
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {[$left_box yMin] != [$right_box yMin] || $gap <= 0 || $gap > [block_um 20.0]} continue
    set x0 [$left_box xMax]
    set x1 [$right_box xMin]
    set y0 [$left_box yMin]
    foreach bus $page_window_buses {
      lassign [page_window [bus_top [list $left $right] $bus]] low high
      lappend page_windows [list $x0 $low $x1 $high]
      lappend pdn_temporary_obstructions [odb::dbObstruction_create $block $m6 \
        $x0 $y0 $x1 [expr {$low - [block_um $page_window_clearance]}]]
      set y0 [expr {$high + [block_um $page_window_clearance]}]
    }
    lappend pdn_temporary_obstructions \
      [odb::dbObstruction_create $block $m6 $x0 $y0 $x1 [$left_box yMax]]
  }
}
puts "pdn: [llength $page_windows] M6 strap pairs across the page-bank channels"

# Each window must hold a strap of either net across the whole channel.
proc check_level_grid {} {
  global page_windows
  set block [ord::get_db_block]
  foreach window $page_windows {
    lassign $window x0 y0 x1 y1
    foreach net_name {VDD VSS} {
      set found 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
          if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set found 1
          }
        }
      }
      if {!$found} {
        error "pdn: no $net_name strap across the page channel at [expr {$y0 / 1000.0}] um"
      }
    }
  }
}

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Each slice joins the M7 straps through its M6 supply pins.
define_pdn_grid -macro -name slices -cells mkc_slice -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Page macros join the M5 straps that cross them through their M4 pins.
define_pdn_grid -macro -name pages -cells $macro_cells -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid pages -layers {M4 M5}
