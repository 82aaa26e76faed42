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
# The channels get no M6 strap. Their M5 straps reach M7 through the M6
# straps above and below the macros.
set pages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_cells} {
    lappend pages [$inst getBBox]
  }
}
set page_channels 0
foreach left $pages {
  foreach right $pages {
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {[$left yMin] != [$right yMin] || $gap <= 0 || $gap > [block_um 20.0]} continue
    lappend pdn_temporary_obstructions \
      [odb::dbObstruction_create $block $m6 [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    incr page_channels
  }
}
puts "pdn: $page_channels page-bank channels kept free of M6 straps"

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset 1.0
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
