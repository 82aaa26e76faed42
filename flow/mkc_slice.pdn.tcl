# ----------------------------------------------------------------------------
# mkc_slice.pdn.tcl
# Slice grid: M1 and M2 rails, M5 and M6 straps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_height [expr {double([$die yMax]) / $units}]
set core_y0    [expr {double([[$block getCoreArea] yMin]) / $units}]

define_pdn_grid -name core -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps run over the macros and carry a macro row's current where an
# M6 band above it has no straps.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset -extend_to_boundary

# M6 straps fill the space between two bands only, so the top keeps every
# M6 track of a band.
for {set y 0} {$y < $die_height} {set y [expr {$y + $band_pitch}]} {
  set gap_start [expr {$y + $band_offset + $band_height + $m6_clearance}]
  set gap_end   [expr {$y + $band_offset + $band_pitch - $m6_clearance}]
  if {$y == 0} {
    set gap_start [expr {max($gap_start, $core_y0)}]
  }
  set gap_end [expr {min($gap_end, $die_height - $core_y0)}]
  set sets [expr {int(($gap_end - $gap_start - $m6_width) / $m6_pitch)}]
  if {$sets < 1} continue
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset [expr {$gap_start - $core_y0}] -number_of_straps $sets \
    -extend_to_boundary
}
# Straps below the first band
set first_gap [expr {$band_offset - 2 * $m6_clearance - $core_y0}]
if {$first_gap > $m6_pitch} {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_clearance \
    -number_of_straps [expr {int($first_gap / $m6_pitch)}] -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros join the M5 straps that cross them through their M4 supply pins.
define_pdn_grid -macro -name macros -cells $macro_cells -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid macros -layers {M4 M5}
