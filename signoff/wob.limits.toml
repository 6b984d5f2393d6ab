# ----------------------------------------------------------------------
# wob.limits.toml  Specification limits for the top level
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the top's own estimate of 16,000 cells
cells = 32000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.080

# Functional clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "func_bol"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "func_bol"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift", "shift_bol"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Root port
[[timing.port]]
name      = "rp_*"
modes     = ["func", "func_bol"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# IOMMU request and response
[[timing.port]]
name      = "iommu_*"
modes     = ["func", "func_bol"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Fabric write port
[[timing.port]]
name      = "fab_*"
modes     = ["func", "func_bol"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Register port
[[timing.port]]
name      = "csr_*"
modes     = ["func", "func_bol"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.4

# Sustained rate and response-to-fabric latency
[[goal]]
figure = "bench_ingress_gbps"
min    = 54.4

[[goal]]
figure = "bench_egress_gbps"
min    = 54.4

[[goal]]
figure = "bench_latency_cycles"
max    = 10

# Four slice outlines in a row with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max    = 72400
