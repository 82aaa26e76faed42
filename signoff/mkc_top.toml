# ----------------------------------------------------------------------------
# mkc_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/mkc_top.limits.toml"
design  = "designs/mkc_top.json"
patience = 4

[files]
synth = "build/flow/mkc_top/1_synth.v"
def   = "build/flow/mkc_top/final.def"
gds   = "build/flow/mkc_top/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mkc_top_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mkc_top_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mkc_top_shift.sdc"]

# ============================================================================
# Port drivers, loads and test budgets
# ============================================================================

# The limits give the functional budgets. The test ports are timed on the
# scan clock with 40% of its period outside in every mode, and in shift mode
# every other port keeps the tightest of its functional budgets.
[[timing.port]]
name   = "*_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name      = "scan*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "bist_mode"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.288]
output_ns = [0.0, 0.256]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ============================================================================
# Macros and the hardened slice
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "mkc_slice"
lef  = "build/flow/mkc_slice/views/mkc_slice.lef"
gds  = "build/flow/mkc_slice/final.gds"
lib  = { slow = "build/flow/mkc_slice/views/mkc_slice_slow.lib", typical = "build/flow/mkc_slice/views/mkc_slice_typical.lib", fast = "build/flow/mkc_slice/views/mkc_slice_fast.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
