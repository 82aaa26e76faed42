# ----------------------------------------------------------------------------
# mkc_slice.floorplan.tcl
# Slice outline, macro columns, pin edges and M6 bands
# ----------------------------------------------------------------------------

# ============================================================================
# Outline
# ============================================================================

# A 3:2 tall core at the starting utilization, counted over cells and macros.
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

# ============================================================================
# Macros
# ============================================================================

# Each bank is one row of 84 um macros along the outer (west) edge, bank 0
# at the south and bank 1 at the north. From the west: descriptor ways 0 and
# 1 face each other across a logic channel, ways 2 and 3 the same, and the
# tag macro stands last with its pins facing the pipe logic at the spine.
# Parking macros stand beside each bank row on the side of the slice middle,
# where the miss logic is placed.
set ram_width   16.72
set ram_height  84.0
set park_width  8.36
set park_height 28.0

set way_x {}
set x $core_x0
foreach way {0 1 2 3} {
  lappend way_x $x
  set x [expr {$x + $ram_width}]
  if {$way % 2 == 0} {
    set x [expr {$x + $macro_channel}]
  }
}
set tag_x $x
set macro_east [expr {$tag_x + $ram_width}]
set way_orient {MY R0 MY R0}

set bank_y [list $core_y0 [expr {$core_y1 - $ram_height}]]
set park_y [list \
  [expr {$core_y0 + $ram_height + $park_gap}] \
  [expr {$core_y1 - $ram_height - $park_gap - $park_height}]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lassign [macro_role $name] kind bank index
  switch $kind {
    tag {
      set location [list $tag_x [lindex $bank_y $bank]]
      set orient MY
    }
    desc {
      set location [list [lindex $way_x $index] [lindex $bank_y $bank]]
      set orient [lindex $way_orient $index]
    }
    park {
      set location [list [expr {$core_x0 + $index * ($park_width + $macro_channel)}] \
                         [lindex $park_y $bank]]
      set orient MY
    }
    default {
      error "floorplan: macro $name has no place in the slice"
    }
  }
  place_macro -macro_name $name -location $location -orientation $orient
  puts [format "floorplan: %s bank %d index %d %s at %.3f %.3f %s" $kind $bank $index $name {*}$location $orient]
}

# ============================================================================
# Pins
# ============================================================================

# Functional pins stand on the spine (east) edge, each pipe's group beside
# its own bank. The clock pin is at mid-height on that edge, where the top's
# core tree reaches the slice, with the slice reset beside it. Test pins
# stand on the south edge, east of the macro row.
set test_ports {scan_in scan_out scan_en test_mode bist_ctl bist_fail}
set bus_width  [dict create]
foreach bterm [$block getBTerms] {
  dict incr bus_width [regsub {\[.*} [$bterm getName] {}]
}
set pipe_pins [lrepeat $pipes {}]
set test_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[.*} $name {}]
  if {$base in {core_clk core_rst_n}} continue
  if {$base in $test_ports} {
    lappend test_pins $name
    continue
  }
  set bit 0
  regexp {\[(\d+)\]} $name -> bit
  set pipe [expr {$bit / ([dict get $bus_width $base] / $pipes)}]
  lset pipe_pins $pipe [concat [lindex $pipe_pins $pipe] [list $name]]
}

set half [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [lindex $pipe_pins 0] \
  -region [format "right:%.3f-%.3f" $core_y0 [expr {$half - 4}]]
set_io_pin_constraint -pin_names [lindex $pipe_pins 1] \
  -region [format "right:%.3f-%.3f" [expr {$half + 4}] $core_y1]
set_io_pin_constraint -pin_names $test_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$macro_east + 2}] [expr {$core_x1 - 2}]]

place_pin -pin_name core_clk   -layer M4 -location [list $die_width $half] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M4 -location [list $die_width [expr {$half + 2}]] \
  -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# M6 bands
# ============================================================================

# The top routes its west and east buses over the slice on M6 inside these
# bands, so the slice keeps its own wires and straps out of them.
set band_tops {}
for {set y $band_offset} {$y + $band_height <= $die_height} {set y [expr {$y + $band_pitch}]} {
  create_obstruction -layer M6 -region [list 0 $y $die_width [expr {$y + $band_height}]]
  lappend band_tops [expr {$y + $band_height}]
}
puts "floorplan: [llength $band_tops] M6 bands of $band_height um at a pitch of $band_pitch um"
