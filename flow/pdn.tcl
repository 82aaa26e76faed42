# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of one level
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage 3_scan

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Level grid
# ============================================================================

source flow/$design.pdn.tcl

pdngen

# Obstructions that held the grid off some tracks go once it stands
if {[info exists pdn_temporary_obstructions]} {
  foreach obstruction $pdn_temporary_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn
