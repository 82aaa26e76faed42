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
# Repeaters
# ============================================================================

# On the routed top of closure-2026-12-26 the failing paths spent 278 ps on
# average in buffers where the best wires would take 61 ps, in chains of x2
# and x3 repeaters some 20 um apart on nets that cross the spine or a slice
# column (12 buffers, 568 ps, over 186 um on the worst). Without these two
# sizes the global routes read -204.1 ps against -252.2 ps, and hold at the
# fast corner -13.0 ps against -111.7 ps.
lappend dont_use_cells BUFx2_ASAP7* BUFx3_ASAP7*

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

# Left to choose, the tree builder kept to BUFx10 cells, 12 to 16 levels
# deep and 654 to 701 ps late on the placement of 165cb91's flow. The
# strong LVT buffers took it to 10 to 14 levels and 530 to 577 ps, and the
# global routes from -330.4 to -252.2 ps of setup slack, with less of the
# period lost to the derate on the tree.
set clock_tree_buffers {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Port registers further than this from their mean arrival move to another
# tree net within the reach (um), and their clock gates within a wider one.
set port_skew_target 20
set port_clock_reach 30
set gate_clock_reach 80
set clock_wire_layer M5
set min_clock_layer  M4
set max_clock_layer  M7

# Page macro clock pins hang on a strong tree net within the reach (um).
set macro_gate_cell    ICGx4_ASAP7_75t_R
set macro_clock_buffer BUFx8_ASAP7_75t_R
set macro_clock_reach  120
set macro_net_strength 8

# Each slice's clock pin takes a buffered line of its own from the root,
# one buffer every block_branch_step um, and delay buffers at its end.
set block_branch_cell       BUFx12f_ASAP7_75t_R
set block_branch_step       80.0
set block_branch_delay_cell BUFx4f_ASAP7_75t_R

# A line starts at the root or at a strong tree net, whichever reaches the
# pin first at this many ps a um (0.74 on the first top lines).
set block_branch_delay 0.74

# A slice's port registers see its clock this long after its pin at the
# slow corner, so the top aims the pin early by as much. The slice of
# layout (g) gave a mean of 331.6 ps over its 2,368 port registers after its
# tree, of which about 20 ps is the edge from the constraints' clock driver.
set macro_insertion_delay {mkc_slice 312.0}

# ============================================================================
# Grid
# ============================================================================

# The core grid's M6 straps are bridged across each page-bank channel
# within a window of this height (um) at its middle, once the cells are
# placed (grt.tcl). Without them sign-off's IR check read 14.3 mV (2.04%)
# on VDD at the middle of bank 2's channel, whose M5 straps reached M7 only
# through the M6 straps above and below the 84 um macros (run record
# top-ir-2026-12-27).
set page_channel_strap_window 5.76

# ============================================================================
# Repair
# ============================================================================

set setup_margin 0
set hold_margin  8

# Synthesis and repair keep SLVT off the top. The repair stage on the routed
# layout gives it to the logic cells of paths with less setup slack than
# this (ps), whose repeater chains take most of their time in the cells
# (run record slvt-swap-2026-12-26).
set late_path_fast_suffix _ASAP7_75t_SL
set late_path_swap_slack  20
set late_path_swap_rounds 3

# On the input ports the hold repair put 160 to 225 ps of RVT delay cells
# at the slow corner for 70 to 90 ps at the fast one (req1_data[1] of
# slvt-swap-2026-12-26: HB4, HB2 and HB1, 192 ps against 76 ps). The kit's
# SLVT delay cells give a fast-corner delay for about 1.75 times as much at
# the slow corner, where the RVT ones take about 2.1. On late paths the
# hold cells take SLVT, and the repair restores hold with SLVT cells.
set late_path_hold_suffix _ASAP7_75t_SL
set eco_hold_cells {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}

# After the tree, hold repair put 28,000 buffers into the top, about five
# on each input port and each page-bank input from a slice, and they crowd
# the spine. The kit's delay cells give the same delay in fewer cells.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# One buffer drove the 265 collar multiplexers of a page-entry macro's
# inputs, 342 ps through the wire. Repair splits nets with more loads.
set repair_max_fanout 32

# ============================================================================
# Global routing
# ============================================================================

set strap_cut_margin 0.18

# Global routes that used every track of M6 and M7 left the first detailed
# route of the top over a million violations, most of them in the spine
# centre. The global route keeps back 30% of the tracks on every layer.
# Keeping back 30% only off the slices, with the bands full, left more
# violations after the detailed route's first pass (540,962 against
# 273,868).
set route_adjustment 0.30
set repair_rounds    3

# Repair on detoured global routes put 26,000 hold buffers and 3,000 setup
# buffers into the crowded places and took the overflow from 855 to 237,567
# tracks, so the top stage measures its routes and repairs nothing until
# they are clean.
set route_repair 0

# The top's global route leaves a gcell edge or two short of free tracks and
# misses setup by about 275 ps, both listed as open. The detailed route
# starts all the same, and it must end with no violation, antenna or open.
set route_allow_congestion 1
set route_start_slack      -1000

# ============================================================================
# Detailed routing and fill
# ============================================================================

# The top's first route that converged was still falling (2,475 to 1,988
# violations in its last 16 passes) when 40 minutes ran out.
# A second call on those wires settled at 946 in 20 minutes.
set route_seed            0
set route_time_limit      3600
set route_more_time_limit 1800

# Repair on the routed layout (eco stage): the router's calls for the nets
# that the repair changed share this many seconds.
set eco_setup_margin  0

# The router's extraction gives the long clock wires into the west edge
# channel up to 13 ps less delay at the fast corner than sign-off's, so
# sign-off read hold at the request ports' edge registers 18 ps worse than
# the repair stage did (-3.6 ps against +14.2 ps). The repair on the routed
# layout aims that much more hold slack.
set eco_hold_margin   16
set eco_time_limit    3600
set final_input_stage 8_eco

# A hold cell on a late path comes out only if every scene keeps this much
# hold slack (ps) over the margin without it, for the load that its driver
# takes over.
set hold_relief_guard 5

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

set view_corners {slow typical fast}
