# ----------------------------------------------------------------------------
# mkc_slice.layout.cfg.tcl
# Slice settings from clock tree to hand-off views
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

set timing_corners {slow fast}
set corner_kit     {slow SS typical TT fast FF}

# The flow times the functional mode. Shift mode frees scan_in and scan_en,
# whose hold and slew are repaired in scenes of their own.
set repair_modes   {shift constraints/mkc_slice_shift.sdc}

# ============================================================================
# Port buffers
# ============================================================================

set port_buffer_cell BUFx4_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

set clock_roots {core_clk}

# Port registers must sit within 30 ps of the mean arrival, so the tree's
# skew is bounded below that and the rest is left for routing.
set clock_max_skew   20

# Port registers further than this from their mean arrival move to another
# tree net within the reach (um), and their clock gates within a wider one.
set port_skew_target 20
set port_clock_reach 30
set gate_clock_reach 80
set clock_max_slew   50
set clock_wire_layer M5
set min_clock_layer  M4
set max_clock_layer  M6

# Macro clock pins hang on a tree net within the reach (um)
set macro_gate_cell    ICGx4_ASAP7_75t_R
set macro_clock_buffer BUFx4_ASAP7_75t_R
set macro_clock_reach  80
set macro_net_strength 12

# ============================================================================
# Repair
# ============================================================================

# Hold is kept 8 ps in hand, because flat timing at the top can read hold
# inside the slice a few ps worse than the slice alone.
set setup_margin 0
set hold_margin  8

# A closing repair once left an INVx2 driving 46 fF at a 210 ps slew, which
# cost 67 ps on a select path, because the library allows 320 ps.
set data_max_slew 150

# ============================================================================
# Global routing
# ============================================================================

set strap_cut_margin 0.18
set route_adjustment 0.10
set repair_rounds    3

# Detailed routing starts only from a clean global route whose setup slack
# at the slow corner is above this. In the routed runs of the slice,
# extracted setup came out 20 to 30 ps better than on global routes.
set route_start_slack -60

# ============================================================================
# Detailed routing and fill
# ============================================================================

set route_seed       0
set route_time_limit 1200

# Repair on the routed layout (eco stage). The routed slice of this flow's
# first run with eight bands read -22.0 ps on its extracted wires, spread
# over select, fill and parking paths, where global routes had read -38.8 ps,
# and a repair aimed at 0 ps left -0.4 ps. It aims 5 ps above.
set eco_setup_margin  5
set eco_time_limit    1200
set final_input_stage 8_eco
set hold_relief_guard 5

# The collar multiplexers are kept out of repair. The routed slice of
# 165cb91's flow missed by 2.7 ps at sign-off through an RVT collar cell in
# front of a parking macro's read address, so collar cells on paths with
# less than 20 ps of setup slack take SLVT on the routed layout.
set collar_swap_slack  20
set collar_fast_suffix _ASAP7_75t_SL

# Rows hold cells of all three flavours, and each flavour's implant needs
# fill of its own.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ============================================================================
# Views
# ============================================================================

# One session a corner. The first also writes the abstract, netlist,
# parasitics and constraints.
set view_corners {slow typical fast}
