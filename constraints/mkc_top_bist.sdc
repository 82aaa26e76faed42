# ----------------------------------------------------------------------------
# mkc_top_bist.sdc
# Top constraints, at-speed BIST mode
# ----------------------------------------------------------------------------

set sdc_mode bist
source constraints/mkc_top.sdc
