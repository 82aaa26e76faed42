# ----------------------------------------------------------------------------
# mkc_top.cfg.tcl
# Top settings by flow stage
# ----------------------------------------------------------------------------

set design    mkc_top
set sdc_modes {func bist shift}
set flow_sdc  constraints/mkc_top_func.sdc

# ============================================================================
# Synthesis
# ============================================================================

# The slice is hardened on its own and stands here as a block. Only its
# module declaration is read.
set slice_rtl [lindex [glob rtl/slice/mkc_slice.sv rtl/mkc_slice.sv] 0]
set rtl_files [concat \
  rtl/mkc_pkg.sv \
  [lsort [glob -nocomplain rtl/common/*.sv]] \
  [lsort [glob -nocomplain rtl/models/*.v]] \
  [list $slice_rtl] \
  [lsort [glob -nocomplain rtl/top/*.sv]]]
set rtl_blackboxes {mkc_slice fakeram_256x128 fakeram7_256x256}
set macro_cells    {fakeram_256x128 fakeram7_256x256}

# Repair had taken the top's SLVT share far past its limit, so synthesis and
# repair use RVT and LVT alone. SLVT comes only from the repair stage on the
# routed layout, on late paths (see mkc_top.layout.cfg.tcl).
lappend dont_use_cells *_ASAP7_75t_SL

# The slice's views come from its routed database, one corner a session.
set slice_views       build/flow/mkc_slice/views
set block_lef_files   [list $slice_views/mkc_slice.lef]
set block_lib_files   [list $slice_views/mkc_slice_slow.lib]
set block_corner_libs [dict create \
  slow    $slice_views/mkc_slice_slow.lib \
  typical $slice_views/mkc_slice_typical.lib \
  fast    $slice_views/mkc_slice_fast.lib]

# ============================================================================
# Floorplan
# ============================================================================

# Channels between blocks are the widest that stay under 12 um on the row
# grid, because the buses that cross a column crowd the middle channels.
set channel      11.88
set edge_channel 11.88
set spine_width  200.0
set bank_offset  25.0
set page_channel 14.04
set middle_bank_shift 12.15
set core_margin  1.08

# West pin groups from bottom to top, one per request and result port pair,
# with the invalidate port in the middle. The inv group is one band pitch
# high, and the port groups share the rest of the edge.
set west_groups {0 1 2 3 inv 4 5 6 7}
set inv_group_height 34.56

# East pins stand on the middle of the edge, facing the spine's centre.
set east_pin_span 280.0

# M6 bands of the slice abstract, counted from the slice's own origin
set band_height  11.52
set band_pitch   34.56
set band_offset  2.432

# ============================================================================
# Routing layers
# ============================================================================

set min_signal_layer M2
set max_signal_layer M7

# Nets of the top that are longer than this after global placement, and
# whose pins lie on both sides of a slice or over it, route on M4 to M7. Over
# a slice only M6 and M7 are open to them. Held to M6 and M7 everywhere,
# their turns in the edge channels and at the spine edge crowded M7 and the
# channels' M6 (187,089 router violations); with M4 and M5 as well the
# same placement and tree routed to 14,567 in the router's 20 minutes. A
# slice's outline shrunk by the margin (um) decides what crosses it.
set upper_layers       M4-M7
set slice_cross_margin 2.0

# Estimates take a net that crosses a slice straight over it, on the band
# tracks, rather than round through the channels (see flow/hooks.tcl).
set route_estimate   straight
set upper_net_length 40.0

# ============================================================================
# Power grid
# ============================================================================

set m5_width   0.216
set m5_spacing 0.24
set m5_pitch   2.16
set m5_offset  0.54
# M6 is the only horizontal layer over the page macros. The straps only
# carry current the few um between an M7 strap and the nearest M5 strap, so
# they are narrow and leave the tracks to the buses that cross the banks.
set m6_width   0.288
set m6_spacing 0.896
set m6_pitch   2.88
set m7_width   0.544
set m7_spacing 0.896
set m7_pitch   5.76

# ============================================================================
# Placement and scan
# ============================================================================

set place_density    0.55
set junction_density 35
set junction_margin  12.0
set junction_depth   24.0
set bank_margin      4.0
set place_padding    1
set scan_chain_bits  {64 65 66 67 68 69 70 71}
set sync_first_stage {u_\w*sync\w*\.meta_q}
set scan_clock_roots {u_\w+_clock_mux\.u_mux$}
set clock_mux_pattern {^u_\w+_clock_mux\.}
set clock_mux_ports   {core_clk ring_clk scan_clk}
set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_gate_cell   AND2x2_ASAP7_75t_R
