# ==============================================================================
# lane.toml  Sign-off configuration of the lane partition
# ==============================================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/lane/results/ihp-sg13g2/lane/base/1_2_yosys.v"
odb   = "build/lane/results/ihp-sg13g2/lane/base/6_final.odb"
gds   = "build/lane/results/ihp-sg13g2/lane/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
