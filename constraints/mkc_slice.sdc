# ----------------------------------------------------------------------------
# mkc_slice.sdc
# Slice constraints common to every mode
# ----------------------------------------------------------------------------

# Times in ps, capacitances in fF. The mode file sets sdc_mode before this
# file is sourced.

# ============================================================================
# Clock
# ============================================================================

# The slice has one clock port. It carries the core clock in the functional
# and BIST modes and the scan clock in shift mode.
if {$sdc_mode eq "shift"} {
  set clock_name   scan_clk
  set clock_period 10000
} else {
  set clock_name   core_clk
  set clock_period 640
}
create_clock -name $clock_name -period $clock_period [get_ports core_clk]
set_clock_uncertainty -setup 19 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# ============================================================================
# Mode
# ============================================================================

if {$sdc_mode eq "shift"} {
  # Shift mode holds test_mode high. scan_en stays free so that shift and
  # capture are both timed.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test control is constant in the functional and BIST modes.
  set_case_analysis 0 [get_ports test_mode]
  # Scan enable is low outside shift mode.
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Port electrical
# ============================================================================

# Every slice input is driven by a register or buffer of the top, and every
# output loads a short spine wire and one cell of the top.
if {![info exists sdc_no_drivers] || !$sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 4 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's macro views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Boundary budget
# ============================================================================

# Every path across the slice edge runs from a register of one level to a
# register of the other. Inputs come from the top's transport register
# beside the slice, so the top takes 35% of the period to the pin and the
# slice keeps 65% for its input logic. Outputs leave slice registers, so the
# slice must have them at the pin by 35% and the top keeps 65% for the
# longer run across the spine to the page banks and the fetch arbiter.
source /opt/signoff/sdc.tcl

set input_share  0.35
set output_share 0.35
set data_inputs  [all_inputs -no_clocks]
set outside      [at_mean_arrival $clock_name]

set_input_delay  {*}$outside -max [expr {$input_share * $clock_period}] $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {(1.0 - $output_share) * $clock_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# ============================================================================
# Test ports
# ============================================================================

if {$sdc_mode ne "shift"} {
  # Scan outputs carry chain data only while the scan clock runs. In the
  # functional and BIST modes nothing samples them.
  set_false_path -to [get_ports scan_out*]
  # Scan data enters the chains only while scan_en is high, and scan_en is
  # held low in this mode.
  set_false_path -from [get_ports scan_in*]
}
