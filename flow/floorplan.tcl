# ----------------------------------------------------------------------------
# floorplan.tcl
# Die, macros, pins, keep-outs and taps
# ----------------------------------------------------------------------------

source flow/setup.tcl

read_verilog $flow_dir/1_synth.v
link_design $design
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# ============================================================================
# Synthesized area
# ============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # Flops are counted at the size of the scan twin that replaces them after
  # the floorplan, so that placement starts at the planned utilization.
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# ============================================================================
# Level floorplan
# ============================================================================

source flow/$design.floorplan.tcl

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo

report_design_area
save_stage 2_floorplan
