# ==============================================================================
# top.toml  Sign-off configuration of the top level
# ==============================================================================

include = "signoff/top.limits.toml"
design  = "designs/top.json"

# The layout checks read a full-size level (65,000 cells a lane, 20 SRAMs),
# so every tool's time-out is tripled
patience = 3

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

# ------------------------------------------------------------------------------
# Benches beyond the design's twelve runs
# ------------------------------------------------------------------------------

# The same bench with the cases for a zero determinant and for a line offset
[[extra_bench]]
top      = "levee_tb"
files    = ["tb/levee_tb.sv"]
plusargs = ["+test=pivot_zero", "+test=line_offset"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip feeds the top through bumps about 450 um apart on its TopMetal2
# straps. Written by scripts/power_sources.py.
[power]
sources.VDD = [
  ["TopMetal2", 225.0, 3658.4], ["TopMetal2", 675.0, 3658.4], ["TopMetal2", 1125.0, 3658.4], ["TopMetal2", 1575.0, 3658.4],
  ["TopMetal2", 2025.0, 3658.4], ["TopMetal2", 2475.0, 3658.4], ["TopMetal2", 2925.0, 3658.4], ["TopMetal2", 3375.0, 3658.4],
  ["TopMetal2", 225.0, 3204.8], ["TopMetal2", 675.0, 3204.8], ["TopMetal2", 1125.0, 3204.8], ["TopMetal2", 1575.0, 3204.8],
  ["TopMetal2", 2025.0, 3204.8], ["TopMetal2", 2475.0, 3204.8], ["TopMetal2", 2925.0, 3204.8], ["TopMetal2", 3375.0, 3204.8],
  ["TopMetal2", 225.0, 2751.2], ["TopMetal2", 675.0, 2751.2], ["TopMetal2", 1125.0, 2751.2], ["TopMetal2", 1575.0, 2751.2],
  ["TopMetal2", 2025.0, 2751.2], ["TopMetal2", 2475.0, 2751.2], ["TopMetal2", 2925.0, 2751.2], ["TopMetal2", 3375.0, 2751.2],
  ["TopMetal2", 225.0, 2297.6], ["TopMetal2", 675.0, 2297.6], ["TopMetal2", 1125.0, 2297.6], ["TopMetal2", 1575.0, 2297.6],
  ["TopMetal2", 2025.0, 2297.6], ["TopMetal2", 2475.0, 2297.6], ["TopMetal2", 2925.0, 2297.6], ["TopMetal2", 3375.0, 2297.6],
  ["TopMetal2", 225.0, 1844.0], ["TopMetal2", 675.0, 1844.0], ["TopMetal2", 1125.0, 1844.0], ["TopMetal2", 1575.0, 1844.0],
  ["TopMetal2", 2025.0, 1844.0], ["TopMetal2", 2475.0, 1844.0], ["TopMetal2", 2925.0, 1844.0], ["TopMetal2", 3375.0, 1844.0],
  ["TopMetal2", 225.0, 1390.4], ["TopMetal2", 675.0, 1390.4], ["TopMetal2", 1125.0, 1390.4], ["TopMetal2", 1575.0, 1390.4],
  ["TopMetal2", 2025.0, 1390.4], ["TopMetal2", 2475.0, 1390.4], ["TopMetal2", 2925.0, 1390.4], ["TopMetal2", 3375.0, 1390.4],
  ["TopMetal2", 225.0, 936.8], ["TopMetal2", 675.0, 936.8], ["TopMetal2", 1125.0, 936.8], ["TopMetal2", 1575.0, 936.8],
  ["TopMetal2", 2025.0, 936.8], ["TopMetal2", 2475.0, 936.8], ["TopMetal2", 2925.0, 936.8], ["TopMetal2", 3375.0, 936.8],
  ["TopMetal2", 225.0, 483.2], ["TopMetal2", 675.0, 483.2], ["TopMetal2", 1125.0, 483.2], ["TopMetal2", 1575.0, 483.2],
  ["TopMetal2", 2025.0, 483.2], ["TopMetal2", 2475.0, 483.2], ["TopMetal2", 2925.0, 483.2], ["TopMetal2", 3375.0, 483.2],
  ["TopMetal2", 225.0, 29.6], ["TopMetal2", 675.0, 29.6], ["TopMetal2", 1125.0, 29.6], ["TopMetal2", 1575.0, 29.6],
  ["TopMetal2", 2025.0, 29.6], ["TopMetal2", 2475.0, 29.6], ["TopMetal2", 2925.0, 29.6], ["TopMetal2", 3375.0, 29.6],
]
sources.VSS = [
  ["TopMetal2", 225.0, 3642.4], ["TopMetal2", 675.0, 3642.4], ["TopMetal2", 1125.0, 3642.4], ["TopMetal2", 1575.0, 3642.4],
  ["TopMetal2", 2025.0, 3642.4], ["TopMetal2", 2475.0, 3642.4], ["TopMetal2", 2925.0, 3642.4], ["TopMetal2", 3375.0, 3642.4],
  ["TopMetal2", 225.0, 3188.8], ["TopMetal2", 675.0, 3188.8], ["TopMetal2", 1125.0, 3188.8], ["TopMetal2", 1575.0, 3188.8],
  ["TopMetal2", 2025.0, 3188.8], ["TopMetal2", 2475.0, 3188.8], ["TopMetal2", 2925.0, 3188.8], ["TopMetal2", 3375.0, 3188.8],
  ["TopMetal2", 225.0, 2735.2], ["TopMetal2", 675.0, 2735.2], ["TopMetal2", 1125.0, 2735.2], ["TopMetal2", 1575.0, 2735.2],
  ["TopMetal2", 2025.0, 2735.2], ["TopMetal2", 2475.0, 2735.2], ["TopMetal2", 2925.0, 2735.2], ["TopMetal2", 3375.0, 2735.2],
  ["TopMetal2", 225.0, 2281.6], ["TopMetal2", 675.0, 2281.6], ["TopMetal2", 1125.0, 2281.6], ["TopMetal2", 1575.0, 2281.6],
  ["TopMetal2", 2025.0, 2281.6], ["TopMetal2", 2475.0, 2281.6], ["TopMetal2", 2925.0, 2281.6], ["TopMetal2", 3375.0, 2281.6],
  ["TopMetal2", 225.0, 1828.0], ["TopMetal2", 675.0, 1828.0], ["TopMetal2", 1125.0, 1828.0], ["TopMetal2", 1575.0, 1828.0],
  ["TopMetal2", 2025.0, 1828.0], ["TopMetal2", 2475.0, 1828.0], ["TopMetal2", 2925.0, 1828.0], ["TopMetal2", 3375.0, 1828.0],
  ["TopMetal2", 225.0, 1374.4], ["TopMetal2", 675.0, 1374.4], ["TopMetal2", 1125.0, 1374.4], ["TopMetal2", 1575.0, 1374.4],
  ["TopMetal2", 2025.0, 1374.4], ["TopMetal2", 2475.0, 1374.4], ["TopMetal2", 2925.0, 1374.4], ["TopMetal2", 3375.0, 1374.4],
  ["TopMetal2", 225.0, 920.8], ["TopMetal2", 675.0, 920.8], ["TopMetal2", 1125.0, 920.8], ["TopMetal2", 1575.0, 920.8],
  ["TopMetal2", 2025.0, 920.8], ["TopMetal2", 2475.0, 920.8], ["TopMetal2", 2925.0, 920.8], ["TopMetal2", 3375.0, 920.8],
  ["TopMetal2", 225.0, 467.2], ["TopMetal2", 675.0, 467.2], ["TopMetal2", 1125.0, 467.2], ["TopMetal2", 1575.0, 467.2],
  ["TopMetal2", 2025.0, 467.2], ["TopMetal2", 2475.0, 467.2], ["TopMetal2", 2925.0, 467.2], ["TopMetal2", 3375.0, 467.2],
  ["TopMetal2", 225.0, 13.6], ["TopMetal2", 675.0, 13.6], ["TopMetal2", 1125.0, 13.6], ["TopMetal2", 1575.0, 13.6],
  ["TopMetal2", 2025.0, 13.6], ["TopMetal2", 2475.0, 13.6], ["TopMetal2", 2925.0, 13.6], ["TopMetal2", 3375.0, 13.6],
]
