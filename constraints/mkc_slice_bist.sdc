# ----------------------------------------------------------------------------
# mkc_slice_bist.sdc
# Slice constraints, at-speed BIST mode
# ----------------------------------------------------------------------------

set sdc_mode bist
source constraints/mkc_slice.sdc
