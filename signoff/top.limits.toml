# ==============================================================================
# top.limits.toml  LEVEE-DRE top-level sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 42000                     # twice the top's own estimate of 21,000

[limits]
ir_drop_pct = 2.0                 # top share of 3% per rail, since the die-wide grid carries most of the drop; lanes hold 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.695            # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["sen_clk"]
modes          = ["func"]
period_ns      = 16.0             # 62.5 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 40.0             # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Clocks, scan shift
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0             # 25 MHz on every clock port
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["fs_*"]              # frame-store link
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["cmp_*"]             # comparator stream
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["sen_*"]             # sensor stream
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["cfg_*"]             # register port
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze (die 3,880 x 3,890 um)
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 15093200

# ------------------------------------------------------------------------------
# Frame time and reference-read latency, from the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_cycles"
max    = 15000

[[goal]]
figure = "bench_ref_read_cycles"
max    = 4
