# ----------------------------------------------------------------------------
# common.cfg.tcl
# Kit, libraries and run settings of both levels
# ----------------------------------------------------------------------------

set platform_dir /opt/orfs/flow/platforms/asap7
set thread_count 4

# ============================================================================
# Standard cells
# ============================================================================

# RVT comes first, so flops and clock buffers are RVT. LVT and SLVT are
# offered for late paths, with SLVT held under its share of the cells.
set vt_order {RVT LVT SLVT}
set lib_groups {AO INVBUF OA SEQ SIMPLE}

proc kit_libs {corner} {
  global platform_dir vt_order lib_groups
  set files {}
  foreach vt $vt_order {
    foreach group $lib_groups {
      set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
      lappend files [lindex [lsort $found] 0]
    }
  }
  return $files
}
set synth_lib_files [kit_libs SS]
set slow_lib_files  [kit_libs SS]
set fast_lib_files  [kit_libs FF]

set cell_lef_files [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# The kit bars its smallest-drive cells. DFFHQx4 has no scan twin, and scan
# cells and clock gates come only from the scan step and the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

set site_name  asap7sc7p5t
set tap_cell   TAPCELL_ASAP7_75t_R
set tie_low    {TIELOx1_ASAP7_75t_R L}
set tie_high   {TIEHIx1_ASAP7_75t_R H}
set block_lib_files {}

# ============================================================================
# Floorplan
# ============================================================================

set row_height   0.270
set site_width   0.054
set tap_distance 25
set macro_halo   0.54
set block_lef_files {}
