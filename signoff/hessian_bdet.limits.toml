# ============================================================================
# hessian_bdet.limits.toml
# Sign-off limits of the block from its specification
# ============================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 105,000 instances
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode -------------------------------------------------------------
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name           = "pix_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.20]

# Port budgets by interface --------------------------------------------------
[[timing.port]]
name      = "cam_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports, and every port in shift, at a quarter of their clock's period
[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads at every port, clocks included ---------------------------
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# Goals ----------------------------------------------------------------------

# Throughput, in core_clk cycles for one line, from the capacity run
[[goal]]
figure = "bench_line_cycles"
max    = 1152

# The line budget for every line: the slowest stretch of lines sent back to
# back that any bench run measures (FIGURE line_cycles, once a run)
[[goal]]
figure = "bench_max_line_cycles"
max    = 1152

# All fifteen SRAM macros at their planned size
[[goal]]
figure = "macro_area_um2"
min    = 2143000

# Outline fixed at the RTL freeze of the labeler that takes every beat in
# one cycle: 3,380 x 2,600 um, 1.3:1, 62% cell utilization of the core left
# by the macros and their keep-outs (8,788,000 um2, rounded up to the next
# thousand)
[[goal]]
figure = "die_area_um2"
max    = 8789000
