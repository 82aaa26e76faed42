# ----------------------------------------------------------------------------
# abstract.tcl
# Slice views for the top: LEF abstract and slow timing model
# ----------------------------------------------------------------------------

source flow/setup.tcl

# The views are written from the constraints without port drivers, because
# the timing model would count the driving cell into every arc.
set sdc_no_drivers 1
load_stage 5_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $flow_dir/$design.lef.full

# ============================================================================
# M6 bands
# ============================================================================

# The abstract closes M6 only outside the bands, so the top can route its
# buses over the slice on the band tracks.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set width  [expr {double([[$block getDieArea] xMax]) / $units}]
set height [expr {double([[$block getDieArea] yMax]) / $units}]
set m6_rects {}
set y 0.0
for {set band $band_offset} {$band < $height} {set band [expr {$band + $band_pitch}]} {
  lappend m6_rects [format "      RECT 0 %.3f %.3f %.3f ;" $y $width $band]
  set y [expr {$band + $band_height}]
}
lappend m6_rects [format "      RECT 0 %.3f %.3f %.3f ;" $y $width $height]

set source [open $flow_dir/$design.lef.full]
set text   [read $source]
close $source
set pattern {(\n\s*LAYER M6 ;\n)(\s*RECT[^\n]*\n)+}
set found [regexp -indices -start [string first "OBS" $text] $pattern $text span]
if {!$found} {
  error "abstract: no M6 obstruction in the LEF"
}
set text [string replace $text [lindex $span 0] [lindex $span 1] \
  "\n    LAYER M6 ;\n[join $m6_rects \n]\n"]
set target [open $flow_dir/$design.lef w]
puts -nonewline $target $text
close $target
write_timing_model -library_name ${design}_slow $flow_dir/${design}_slow.lib
