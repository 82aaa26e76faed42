# ----------------------------------------------------------------------------
# mkc_top.sdc
# Top constraints common to every mode
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF. The mode file sets sdc_mode before this
# file is sourced.

# ============================================================================
# Clocks
# ============================================================================

set core_period 640
set ring_period 4000
set scan_period 10000

# In shift mode the clock multiplexers select scan_clk for the core and ring
# trees, so scan_clk is the only clock.
if {$sdc_mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}
set_clock_uncertainty -setup 19 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

if {$sdc_mode eq "shift"} {
  # Shift mode holds test_mode high, which selects scan_clk at both clock
  # multiplexers. scan_en and bist_mode stay free.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # test_mode low selects core_clk and ring_clk at the clock multiplexers.
  set_case_analysis 0 [get_ports test_mode]
  # Scan enable is low outside shift mode.
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "func"} {
  # The functional mode runs with BIST off.
  set_case_analysis 0 [get_ports bist_mode]
}
if {$sdc_mode eq "bist"} {
  # The BIST mode holds bist_mode high, so the controller owns every collar.
  set_case_analysis 1 [get_ports bist_mode]
}

# ============================================================================
# Port electrical
# ============================================================================

if {![info exists sdc_no_drivers] || !$sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk scan_clk}]
}
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's macro views are typical only.
foreach macro {fakeram_256x128 fakeram7_256x256} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

if {$sdc_mode eq "shift"} {
  set core_clock scan_clk
  set ring_clock scan_clk
} else {
  set core_clock core_clk
  set ring_clock ring_clk
}
set core_outside [at_mean_arrival $core_clock]
set ring_outside [at_mean_arrival $ring_clock]

# West, transport engines
set west_inputs  [get_ports {req*_valid req*_data* inv_valid inv_data*}]
set west_outputs [get_ports {req*_ready res*_valid res*_data* inv_ready inv_done_*}]
set_input_delay  {*}$core_outside -max 288 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 256 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# East, DMA engine
set east_inputs  [get_ports {fetch_ready cpl_tvalid cpl_tdata* cpl_tlast cpl_tid* cpl_tuser}]
set east_outputs [get_ports {fetch_valid fetch_data* cpl_tready}]
set_input_delay  {*}$core_outside -max 352 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 320 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# South, register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_outside -max 1600 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# South, test. The tester drives and samples scan data at 40% of the scan
# period, and holds the mode pins steady through a test.
set test_inputs [get_ports {test_mode bist_mode scan_en scan_in*}]
set_input_delay  {*}$core_outside -max [expr {0.4 * $scan_period}] $test_inputs
set_input_delay  {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Resets. Their bound below ignores clock latency, so their input delay
# counts from the clock's edge at the port and not from the tree's mean
# arrival, which would charge the tree's insertion to the reset wire.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay -clock $core_clock 0 $resets

# ============================================================================
# Exceptions
# ============================================================================

if {$sdc_mode ne "shift"} {
  # Scan outputs carry chain data only while the scan clock runs. In the
  # functional and BIST modes nothing samples them.
  set_false_path -to [get_ports scan_out*]
  # Scan data enters the chains only while scan_en is high, and scan_en is
  # held low in this mode. The tester budget above is for the shift clock.
  set_false_path -from [get_ports scan_in*]
}

# Both resets are asserted asynchronously and released through a two-flop
# synchronizer in their own domain. The bound keeps the assertion within one
# cycle of the receiving clock, and hold is meaningless for an asynchronous
# input.
if {$sdc_mode eq "shift"} {
  set_max_delay $scan_period -ignore_clock_latency -from $resets
} else {
  set_max_delay $core_period -ignore_clock_latency -from $resets
}
set_false_path -hold -from $resets

if {$sdc_mode ne "shift"} {
  # The ring node crosses to the core through a toggle handshake with
  # two-flop synchronizers, and holds its data stable while a request is
  # open. One core period bounds the skew among the crossing bits.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Hold between asynchronous clocks has no fixed edge to check against.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
