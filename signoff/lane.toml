# ==============================================================================
# lane.toml  Sign-off configuration of the lane partition
# ==============================================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

# The layout checks read a full-size level (65,000 cells a lane, 20 SRAMs),
# so every tool's time-out is tripled
patience = 3

# The work folders, which a run of another build names with -D
[vars]
lane_work = "build/lane"

[files]
synth = "$lane_work/results/ihp-sg13g2/lane/base/1_2_yosys.v"
odb   = "$lane_work/results/ihp-sg13g2/lane/base/6_final.odb"
gds   = "$lane_work/results/ihp-sg13g2/lane/base/6_final.gds"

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
# Port budgets
# ------------------------------------------------------------------------------

# A lane port is registered on both sides of the spine, so each side takes
# half the cycle. The gate enables are launched on the balanced tree about
# 3.0 ns after the lane's clock pin, which leaves them 3.0 ns outside.
[[timing.port]]
name      = ["en_*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# The reset tree spans the lane, and the top's synchronizer stands beside
# the lanes' pins, so the reset's outside share is 3.5 ns.
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.35]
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

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Crossings and allowed structure
# ------------------------------------------------------------------------------

# The lane takes its reset already released on clk by the top's synchronizer,
# and the SDC bounds the reset tree to one cycle
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["func"]
reason = "released synchronously to clk by the top's reset synchronizer; the tree is bounded to one cycle"

# test_mode is a lane port so that the lane's LEF and RTL agree with the
# top's scan plan; nothing in the lane reads it
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "port kept for the top's scan plan; the lane's gates take scan_en"

# ------------------------------------------------------------------------------
# Benches beyond the design's twelve runs
# ------------------------------------------------------------------------------

# The same bench with the case of faint frames, whose sums reach the solve
# without a shift
[[extra_bench]]
top      = "levee_tb"
files    = ["rtl/top/dre_frame_control.v", "rtl/top/dre_fs_rx.v", "rtl/top/dre_live_dist.v",
            "rtl/top/dre_out_merge.v", "rtl/top/dre_peak_merge.v", "rtl/top/dre_regs.v",
            "rtl/top/dre_seam.v", "rtl/top/dre_sensor_rx.v", "rtl/top/dre_solver.v",
            "rtl/top/dre_solver_divider.v", "rtl/top/levee_dre.v", "tb/levee_tb.sv"]
plusargs = ["+test=faint"]
