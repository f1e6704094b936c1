# ==============================================================================
# lane.limits.toml  LEVEE-DRE lane partition sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000                     # twice the lane estimate of 18,000

[limits]
ir_drop_pct = 2.0                 # lane share of 3% per rail; the top holds 1.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 8.695            # 115 MHz
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------------
# Clocks, scan shift
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0             # 25 MHz
uncertainty_ns = [0.05, 1.2]
