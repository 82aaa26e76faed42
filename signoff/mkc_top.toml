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

# ============================================================================
# Netlist structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the top scan chain that heads with the ring-clock flops passes to the core clock's branch"

[[allow]]
what   = "constant_output"
names  = ["fetch_data"]
reason = "bits 95 to 73 of a fetch request are zero (interface, section 4.4)"

[[allow]]
what   = "unread_input"
names  = ["cpl_tdata"]
reason = "the block ignores cpl_tdata[511:160] (interface, section 3.3)"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req_q", "u_ring_node.ack_q"]
reason = "request and acknowledge of the ring node's four-phase handshake between ring_clk and core_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset.u_ring_sync.meta_q", "u_reset.u_ring_sync.sync_q"]
reason = "ring reset asserts at once and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset.u_core_sync.meta_q", "u_reset.u_core_sync.sync_q"]
reason = "core reset asserts at once and is released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset.u_ring_sync.sync_q"]
reason = "the core domain sees the ring domain's reset through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_rdata_q"]
to     = ["u_ring_node.hold_data_q"]
reason = "read data stands still from the acknowledge until the request falls, and the ring domain takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.hold_data_q", "u_ring_node.hold_header_q"]
to     = ["u_ring_node.core_rdata_q", "u_ring_node.desc_base_q", "u_ring_node.page_base_q", "u_ring_node.start_q"]
reason = "header and write data stand still while the request is high, and the core domain takes them on the synchronized request"
