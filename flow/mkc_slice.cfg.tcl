# ----------------------------------------------------------------------------
# mkc_slice.cfg.tcl
# Slice settings by flow stage
# ----------------------------------------------------------------------------

set design       mkc_slice
set sdc_modes    {func bist shift}
set flow_sdc     constraints/mkc_slice_func.sdc

# ============================================================================
# Synthesis
# ============================================================================

set rtl_files [concat \
  rtl/mkc_pkg.sv \
  [lsort [glob -nocomplain rtl/common/*.sv]] \
  [lsort [glob -nocomplain rtl/models/*.v]] \
  [lsort [glob -nocomplain rtl/slice/*.sv rtl/mkc_slice.sv]]]
set rtl_blackboxes {fakeram_256x128 fakeregfile_64x64}
set macro_cells    {fakeram_256x128 fakeregfile_64x64}

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization 0.62
set aspect_ratio     1.5
set core_margin      1.08

# Horizontal M6 bands left to the top. Each band is at most 12 um tall and
# the bands repeat at three times their height. Eight bands from this
# offset leave the top 34.8% of the M6 tracks of the 264.6 um outline, over
# the third that it keeps.
set band_height      11.52
set band_pitch       34.56
set band_offset      2.432

# ============================================================================
# Routing layers
# ============================================================================

set min_signal_layer M2
set max_signal_layer M6

# ============================================================================
# Macros
# ============================================================================

set pipes         2
set macro_channel 15.12
set park_gap      2.16

# Kind, bank and index of each macro from its instance name. Pipe p serves
# set bank p.
proc macro_role {name} {
  if {![regexp {g_pipe\D*(\d)} $name -> bank]} {
    return {}
  }
  if {[regexp {u_tag_bank} $name]} {
    return [list tag $bank 0]
  }
  if {[regexp {u_descriptor_bank\.g_way\D*(\d)} $name -> way]} {
    return [list desc $bank $way]
  }
  if {[regexp {u_parking\.g_part\D*(\d)} $name -> part]} {
    return [list park $bank $part]
  }
  return {}
}

# ============================================================================
# Power grid
# ============================================================================

set m5_width     0.216
set m5_spacing   0.24
set m5_pitch     2.16
set m5_offset    0.54
set m6_width     0.544
set m6_spacing   0.896
set m6_pitch     2.88
set m6_clearance 0.32

# ============================================================================
# Placement and scan
# ============================================================================

set place_density    0.62
set place_padding    1
set scan_chain_bits  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set sync_first_stage {u_sync\w*\.\w*stage1|u_sync\w*\.\w*q1}
set scan_clock_roots {u_\w+_clock_mux\.u_mux$}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_gate_cell   AND2x2_ASAP7_75t_R
