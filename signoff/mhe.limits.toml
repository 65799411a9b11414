# ----------------------------------------------------------------------
# mhe.limits.toml    Sign-off limits of the mhe block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power at full rate. The kit's Liberty of both SRAMs gives 2.55 mW
# each at 900 MHz (1.345 pJ a clock edge and 0.129 mW of leakage), which
# is the 2.5 mW that the specification assumes, so no macro power is
# added on top of it.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Point input, feature matcher adjacent
[[timing.port]]
name      = "pt_*"
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

# Homography output, warp engine across the ISP
[[timing.port]]
name      = "hom_*"
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# Configuration ring
[[timing.port]]
name      = "cfg_in_*"
modes     = ["func"]
input_ns  = [0.0, 2.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = "cfg_out_*"
modes     = ["func"]
output_ns = [0.0, 2.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3

# ----------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------

# Full frame of 1,024 evenly spread points, first beat in to last result out
[[goal]]
figure = "bench_frame_cycles"
max    = 99999

# Worst solver time for one vertex
[[goal]]
figure = "bench_solve_cycles_max"
max    = 700

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Outline at RTL freeze: 238.464 x 162.000 um, 54% starting utilization
# at about 1.5:1
[[goal]]
figure = "die_area_um2"
max    = 38700
