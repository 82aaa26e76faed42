# ----------------------------------------------------------------------------
# mkc_top.pdn.tcl
# Top grid: rails, M5 and M6 straps in the spine, M7 over the die
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails and straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Each slice joins the M7 straps through its M6 supply pins.
define_pdn_grid -macro -name slices -cells mkc_slice -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Page macros join the M5 straps that cross them through their M4 pins.
define_pdn_grid -macro -name pages -cells $macro_cells -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid pages -layers {M4 M5}
