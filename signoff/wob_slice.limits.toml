# ----------------------------------------------------------------------
# wob_slice.limits.toml  Specification limits for the slice partition
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the slice's estimate of 26,000 cells
cells = 52000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.080

# Core clock
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "func_bol"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift", "shift_bol"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.1

# Outline at the start utilization of 53%, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 13010
