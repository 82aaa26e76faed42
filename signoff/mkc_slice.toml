# ----------------------------------------------------------------------------
# mkc_slice.toml
# Sign-off configuration of the slice partition
# ----------------------------------------------------------------------------

include = "signoff/mkc_slice.limits.toml"
design  = "designs/mkc_slice.json"
patience = 3

[files]
synth = "build/flow/mkc_slice/1_synth.v"
def   = "build/flow/mkc_slice/final.def"
gds   = "build/flow/mkc_slice/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mkc_slice_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mkc_slice_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mkc_slice_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Boundary paths run register to register across the slice edge. The top
# takes 35% of the period up to an input pin, and an output must be at its
# pin by 35% of the period, as the slice constraints derive.
[[timing.port]]
name   = "core_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.224]
output_ns = [0.0, 0.416]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 6.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The slice is tested inside the top's bench, whose page banks hold this
# macro. It needs only its model here, because no slice instance uses it.
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ============================================================================
# Benches
# ============================================================================

# The top's bench sees the slice only through the top's registers, so a
# second bench drives the slice at its own pins: collars, reset and dones.
[[extra_bench]]
top       = "mkc_slice_tb"
files     = ["tb/mkc_slice_tb.sv"]
timescale = "1ns/1ps"
