# ----------------------------------------------------------------------------
# mkc_top.layout.cfg.tcl
# Top settings from clock tree to GDS
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

set timing_corners {slow fast}
set corner_kit     {slow SS typical TT fast FF}

# Shift mode frees scan_in and scan_en, whose hold and slew are repaired in
# scenes of their own.
set repair_modes   {shift constraints/mkc_top_shift.sdc}

# ============================================================================
# Port buffers
# ============================================================================

set port_buffer_cell BUFx4_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

# The core tree starts at the core clock multiplexer and carries the page
# macros and the four slices. The ring tree starts at the ring multiplexer.
set clock_roots        {u_core_clock_mux.u_mux/Y u_ring_clock_mux.u_mux/Y}
set clock_root_clocks  {core_clk ring_clk}

# The ring tree holds few registers and comes out far faster than the core
# tree. In test mode both run on the scan clock, so it is delayed at its
# root to match.
set clock_balance_cell BUFx4_ASAP7_75t_R

set clock_max_skew   20
set clock_max_slew   50
set clock_wire_layer M5
set min_clock_layer  M4
set max_clock_layer  M7

# Macro and slice clock pins hang on a tree net within the reach (um). A
# slice's pin needs a net early in the tree, and the upper slices stand
# far from the root.
set macro_gate_cell    ICGx4_ASAP7_75t_R
set macro_clock_buffer BUFx8_ASAP7_75t_R
set macro_clock_reach  400

# A slice's port registers see its clock this long after its pin at the
# slow corner, so the top aims the pin early by as much. The routed slice
# gave a mean of 323.6 ps over 2,368 port registers (312 to 366.5 ps),
# of which about 20 ps is the edge from the constraints' clock driver.
set macro_insertion_delay {mkc_slice 304.0}

# ============================================================================
# Repair
# ============================================================================

set setup_margin 0
set hold_margin  8

# ============================================================================
# Global routing
# ============================================================================

set strap_cut_margin 0.18
set route_adjustment 0.10

# Over the slices only the M6 bands and M7 carry the top's wires, and these
# are long straight runs that need no room for local detours. The west ports
# take about 94% of the bands' tracks across the west column.
set route_layer_adjustments {M6-M7 0.0}
set repair_rounds    3
set route_start_slack -20

# ============================================================================
# Detailed routing and fill
# ============================================================================

set route_seed       0
set route_time_limit 1200

# The top places no SLVT cell, so it needs no SLVT fill.
set fill_cells {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ============================================================================
# Views
# ============================================================================

set view_corners {slow typical fast}
