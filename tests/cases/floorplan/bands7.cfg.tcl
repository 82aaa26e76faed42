# ----------------------------------------------------------------------------
# bands7.cfg.tcl
# Seven M6 bands, the slice settings of e4de47d
# ----------------------------------------------------------------------------

set band_height      11.52
set band_pitch       34.56
set band_offset      19.584
