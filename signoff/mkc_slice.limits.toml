# ------------------------------------------------------------------
# mkc_slice.limits.toml
# Sign-off limits of the slice partition
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 124000

[timing]

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 0.64
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.019]

# Metal stack
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Static drop, slice share of the rail budget
[limits]
ir_drop_pct = 1.0

# Macro power for drop analysis
[power.macro_mw]
fakeram_256x128   = 3.5
fakeregfile_64x64 = 1.2
