# ----------------------------------------------------------------------------
# views.tcl
# Routed slice views for the top, one corner a session
# ----------------------------------------------------------------------------

source flow/corners.tcl
set views_dir $flow_dir/views
file mkdir $views_dir

# The timing model would count a driving cell into every arc, so the views
# are written from the constraints without port drivers.
set sdc_no_drivers   1
set clock_tree_built 1
read_db $flow_dir/final.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $flow_dir/final.spef

set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
if {$corner ne [lindex $view_corners 0]} {
  exit 0
}

# ============================================================================
# Netlist, parasitics and constraints
# ============================================================================

write_verilog $views_dir/$design.v
file copy -force $flow_dir/final.spef $views_dir/$design.spef
write_sdc -map_hpins $views_dir/$design.sdc

# ============================================================================
# LEF abstract with the M6 bands open
# ============================================================================

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef.full

# The top routes its buses over the slice on the band tracks, so the M6
# obstruction is cut back to the strips between the bands.
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set width  [expr {double([[$block getDieArea] xMax]) / $units}]
set height [expr {double([[$block getDieArea] yMax]) / $units}]
set strips {}
set bottom 0.0
for {set band $band_offset} {$band + $band_height <= $height} {set band [expr {$band + $band_pitch}]} {
  lappend strips [format "      RECT 0 %.3f %.3f %.3f ;" $bottom $width $band]
  set bottom [expr {$band + $band_height}]
}
lappend strips [format "      RECT 0 %.3f %.3f %.3f ;" $bottom $width $height]

set source [open $views_dir/$design.lef.full]
set text   [read $source]
close $source
set pattern {(\n\s*LAYER M6 ;\n)(\s*RECT[^\n]*\n)+}
if {![regexp -indices -start [string first "OBS" $text] $pattern $text span]} {
  error "views: no M6 obstruction in the abstract"
}
set text [string replace $text [lindex $span 0] [lindex $span 1] \
  "\n    LAYER M6 ;\n[join $strips \n]\n"]
set target [open $views_dir/$design.lef w]
puts -nonewline $target $text
close $target
file delete $views_dir/$design.lef.full
