# ----------------------------------------------------------------------------
# mkc_slice_func.sdc
# Slice constraints, functional mode
# ----------------------------------------------------------------------------

set sdc_mode func
source constraints/mkc_slice.sdc
