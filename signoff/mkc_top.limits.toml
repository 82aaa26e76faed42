# ------------------------------------------------------------------
# mkc_top.limits.toml
# Sign-off limits of the top level
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 76000

[timing]

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist"]
period_ns      = 0.64
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "bist"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.019]

# West edge, transport engines
[[timing.port]]
name      = "req*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.288]
output_ns = [0.0, 0.256]

[[timing.port]]
name      = "res*"
modes     = ["func", "bist"]
output_ns = [0.0, 0.256]

[[timing.port]]
name      = "inv*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.288]
output_ns = [0.0, 0.256]

# East edge, DMA engine
[[timing.port]]
name      = "fetch*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.352]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = "cpl*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.352]
output_ns = [0.0, 0.320]

# South edge, register ring
[[timing.port]]
name      = "ring_in*"
modes     = ["func", "bist"]
input_ns  = [0.0, 1.6]

[[timing.port]]
name      = "ring_out*"
modes     = ["func", "bist"]
output_ns = [0.0, 1.6]

# Metal stack
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Static drop, top share of the rail budget
[limits]
ir_drop_pct = 2.0

# Macro power for drop analysis
[power.macro_mw]
fakeram_256x128  = 3.5
fakeram7_256x256 = 6.0

# Throughput, hit latency and BIST length from the testbench
[[goal]]
figure = "bench_pipe_lookups_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_max_hit_latency_cycles"
max    = 20

[[goal]]
figure = "bench_max_bist_cycles"
max    = 12000
