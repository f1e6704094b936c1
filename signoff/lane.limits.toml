# ==============================================================================
# lane.limits.toml  LEVEE-DRE lane partition sign-off limits
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 100000                    # twice the lane estimate of 50,000 (MAC_LANES = 1)

[limits]
ir_drop_pct = 1.0                 # lane share of 3% per rail; the top holds 2.0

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

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze (1,840 x 1,620 um at 52% starting utilization)
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 2980800
