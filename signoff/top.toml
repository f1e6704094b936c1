# ==============================================================================
# top.toml  Sign-off configuration of the top level
# ==============================================================================

include = "signoff/top.limits.toml"
design  = "designs/top.json"

[files]
synth = "build/top/results/ihp-sg13g2/top/base/1_2_yosys.v"
odb   = "build/top/results/ihp-sg13g2/top/base/6_final.odb"
gds   = "build/top/results/ihp-sg13g2/top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the interfaces of the limits
# ------------------------------------------------------------------------------

# Scan, test and reset pins have no outside device of their own; they take
# the link's budget in func and half the scan period in shift.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "levee_lane"
lef  = "build/lane/results/ihp-sg13g2/lane/base/levee_lane.lef"
gds  = "build/lane/results/ihp-sg13g2/lane/base/6_final.gds"
lib  = { slow = "build/lane/results/ihp-sg13g2/lane/base/levee_lane_slow.lib", typical = "build/lane/results/ihp-sg13g2/lane/base/levee_lane_typ.lib", fast = "build/lane/results/ihp-sg13g2/lane/base/levee_lane_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
