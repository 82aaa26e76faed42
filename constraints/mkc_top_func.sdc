# ----------------------------------------------------------------------------
# mkc_top_func.sdc
# Top constraints, functional mode
# ----------------------------------------------------------------------------

set sdc_mode func
source constraints/mkc_top.sdc
