# ----------------------------------------------------------------------------
# mkc_slice_shift.sdc
# Slice constraints, scan shift and capture mode
# ----------------------------------------------------------------------------

set sdc_mode shift
source constraints/mkc_slice.sdc
