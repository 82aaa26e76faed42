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
lef  = "build/flow/mkc_slice/mkc_slice.lef"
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
