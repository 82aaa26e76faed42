# ----------------------------------------------------------------------------
# mkc_top_shift.sdc
# Top constraints, scan shift and capture mode
# ----------------------------------------------------------------------------

set sdc_mode shift
source constraints/mkc_top.sdc
