# ----------------------------------------------------------------------------
# mkc_top.floorplan.tcl
# Slice columns, spine page banks and edge pins
# ----------------------------------------------------------------------------

set db [ord::get_db]

# ============================================================================
# Outline
# ============================================================================

# Two slice columns flank the spine, each column two slices high, with a
# channel between every two blocks and along the die edges.
set slice_master [$db findMaster mkc_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]

set west_x   $edge_channel
set spine_x0 [expr {$west_x + $slice_width + $channel}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set east_x   [expr {$spine_x1 + $channel}]
set die_width  [snap [expr {$east_x + $slice_width + $edge_channel}] $site_width]
set die_height [snap [expr {3 * $channel + 2 * $slice_height}] $row_height]
set row_y [list $channel [expr {2 * $channel + $slice_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, spine %.3f to %.3f um" \
  $die_width $die_height $spine_x0 $spine_x1]

# ============================================================================
# Slices
# ============================================================================

# Slices 0 and 1 stand in the west column, 2 and 3 in the east column,
# mirrored about the vertical axis so that every spine edge faces the spine.
set slice_place {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mkc_slice"} continue
  regexp {u_slice(\d)} [$inst getName] -> slice
  set column [expr {$slice / 2}]
  set y [lindex $row_y [expr {$slice % 2}]]
  if {$column == 0} {
    set location [list $west_x $y]
    set orient R0
  } else {
    set location [list $east_x $y]
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orient
  dict set slice_place $slice [list {*}$location $orient]
  puts [format "floorplan: slice %d %s at %.3f %.3f %s" $slice [$inst getName] {*}$location $orient]
}

# ============================================================================
# Page banks
# ============================================================================

# Page bank g serves pipe g, which is bank g % 2 of slice g / 2. Each bank
# stands at the height of its pipe, beside the spine edge of its slice, with
# the page-tag macro facing the page-entry macro across the compare logic.
# The banks beside the middle of the die stand middle_bank_shift further
# out, toward their pipes' pins, so that the band between them, which every
# wire between the spine's halves crosses, is wider.
# The tag macro is the one nearer the slice. Both stand back from the spine
# edge by bank_offset, so that the slice's spine-edge pins fan out into the
# spine in front of them rather than through the slice channel alone.
set tag_width   16.72
set entry_width 33.25
set page_height 84.0
set half_height [expr {$slice_height / 2}]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_cells} continue
  regexp {g_bank\D*(\d)} [$inst getName] -> bank
  set slice [expr {$bank / 2}]
  set pipe  [expr {$bank % 2}]
  set column [expr {$slice / 2}]
  set slice_y [lindex $row_y [expr {$slice % 2}]]
  set y [expr {$slice_y + $pipe * $half_height + ($half_height - $page_height) / 2}]
  if {$slice % 2 == 0 && $pipe == 1} {
    set y [expr {$y - $middle_bank_shift}]
  } elseif {$slice % 2 == 1 && $pipe == 0} {
    set y [expr {$y + $middle_bank_shift}]
  }
  set kind [expr {$master eq "fakeram_256x128" ? "tag" : "entry"}]
  if {$column == 0} {
    if {$kind eq "tag"} {
      set x [expr {$spine_x0 + $bank_offset}]
      set orient MY
    } else {
      set x [expr {$spine_x0 + $bank_offset + $tag_width + $page_channel}]
      set orient R0
    }
  } else {
    if {$kind eq "tag"} {
      set x [expr {$spine_x1 - $bank_offset - $tag_width}]
      set orient R0
    } else {
      set x [expr {$spine_x1 - $bank_offset - $tag_width - $page_channel - $entry_width}]
      set orient MY
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "floorplan: page %s %d %s at %.3f %.3f %s" $kind $bank [$inst getName] $x $y $orient]
}

# ============================================================================
# Pins
# ============================================================================

# West and east pins stand only on the M6 band tracks over the slices and on
# the channels between them, where the top's buses cross the slice columns.
# Each request port shares a stretch of the west edge with its result port,
# so that its skid and output registers stand together. The register ring,
# test, clock and reset pins stand on the south edge below the spine.
set west_ports {req res inv}
set east_ports {fetch cpl}
set west_pins  [dict create]
set east_pins  {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[.*} $name {}]
  set group [regsub {\d*_.*} $base {}]
  if {$group in $west_ports} {
    if {$group eq "inv"} {
      dict lappend west_pins inv $name
    } else {
      regexp {^[a-z]+(\d)_} $base -> port
      dict lappend west_pins $port $name
    }
  } elseif {$group in $east_ports} {
    lappend east_pins $name
  } else {
    lappend south_pins $name
  }
}

set excludes {}
foreach y0 $row_y {
  set open $y0
  for {set band [expr {$y0 + $band_offset}]} {$band < $y0 + $slice_height} \
      {set band [expr {$band + $band_pitch}]} {
    lappend excludes [format "%.3f-%.3f" $open [expr {$band - 0.1}]]
    set open [expr {$band + $band_height + 0.1}]
  }
  lappend excludes [format "%.3f-%.3f" $open [expr {$y0 + $slice_height}]]
}
set exclude_words {}
foreach span $excludes {
  lappend exclude_words -exclude left:$span -exclude right:$span
}

set port_group_height [expr {($die_height - $inv_group_height) / ([llength $west_groups] - 1)}]
set y 0.0
foreach group $west_groups {
  set height [expr {$group eq "inv" ? $inv_group_height : $port_group_height}]
  set span [format "%.3f-%.3f" $y [expr {$y + $height}]]
  set_io_pin_constraint -pin_names [dict get $west_pins $group] -region left:$span
  puts "floorplan: west pins of $group on $span"
  set y [expr {$y + $height}]
}

set east_y0 [expr {($die_height - $east_pin_span) / 2}]
set_io_pin_constraint -pin_names $east_pins \
  -region [format "right:%.3f-%.3f" $east_y0 [expr {$east_y0 + $east_pin_span}]]
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.3f-%.3f" $spine_x0 $spine_x1]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks \
  {*}$exclude_words
