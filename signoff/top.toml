# ==============================================================================
# top.toml  Sign-off configuration of the top level
# ==============================================================================

include = "signoff/top.limits.toml"
design  = "designs/top.json"

# The layout checks read a full-size level (65,000 cells a lane, 20 SRAMs),
# so every tool's time-out is tripled
patience = 3

# The work folders, which a run of another build names with -D. The top's
# final database is the strict round's (make top-strict).
[vars]
top_work = "build/top-final"
lane_work = "build/lane"

[files]
synth = "$top_work/results/ihp-sg13g2/top/base/1_2_yosys.v"
odb   = "$top_work/results/ihp-sg13g2/top/base/6_final.odb"
gds   = "$top_work/results/ihp-sg13g2/top/base/6_final.gds"

# The kit's main rules only, as a release judges a block of over 10,000
# cells. With the extra rules as well the decks of the top's 15 mm2 ran side
# by side and the kernel stopped three of them for memory (12 to 18 GB each,
# run top-run-12). The lane's own run checks both sets.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc", "constraints/top_func_mode.sdc"]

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
lef  = "$lane_work/results/ihp-sg13g2/lane/base/levee_lane.lef"
gds  = "$lane_work/results/ihp-sg13g2/lane/base/6_final.gds"
lib  = { slow = "$lane_work/results/ihp-sg13g2/lane/base/levee_lane_slow.lib", typical = "$lane_work/results/ihp-sg13g2/lane/base/levee_lane_typ.lib", fast = "$lane_work/results/ihp-sg13g2/lane/base/levee_lane_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The top's own crossings, drafted by a sign-off run (top-timing, run
# top-run-12) and each given its scheme from the clock plan in the
# architecture: the register port's request and acknowledge, the sensor
# FIFO's Gray pointers, the reset synchronisers, and the data that
# those synchronisers qualify
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_ack", "u_regs.port_req", "u_sensor_rx.read_gray", "u_sensor_rx.write_gray"]
reason = "the register port's request and acknowledge between cfg_clk and clk, and the sensor FIFO's Gray pointers between sen_clk and clk"

[[crossing]]
scheme = "reset"
from   = ["sen_rst_n"]
to     = ["u_rst_sen.sync_meta", "u_rst_sen.sync_out"]
reason = "the sensor reset is released through its own two-stage synchroniser on sen_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.sync_meta", "u_rst_core.sync_out"]
reason = "the core reset is released through its own two-stage synchroniser on clk"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_rst_cfg.sync_meta", "u_rst_cfg.sync_out"]
reason = "the register port's reset is released through its own two-stage synchroniser on cfg_clk"

[[crossing]]
scheme = "reset"
from   = ["u_rst_core.sync_out"]
reason = "the core reset clears the sensor FIFO's write side through a reset synchroniser of its own on sen_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.port_wdata", "u_regs.port_addr", "u_regs.port_we"]
to     = ["u_regs.core_rdata", "u_regs.pivot_floor", "u_regs.status", "u_regs.var_floor"]
reason = "the register port's address, write data and write enable are held while its request crosses to clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
to     = ["u_regs.cfg_rdata"]
reason = "read data is held on clk while the acknowledge crosses back to cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_rx.fifo_mem"]
to     = ["u_live_dist.entry"]
reason = "FIFO words are read only behind the synchronised Gray write pointer"

# ------------------------------------------------------------------------------
# Benches beyond the design's twelve runs
# ------------------------------------------------------------------------------

# The same bench with the cases for a zero determinant, for a line offset and
# for faint frames, sensor resets at a frame's first and last beats, eight
# frames waiting for their outputs, and frames cut late
[[extra_bench]]
top      = "levee_tb"
files    = ["tb/levee_tb.sv"]
plusargs = ["+test=pivot_zero", "+test=line_offset", "+test=faint",
            "+test=rst_start_idle", "+test=rst_start_busy", "+test=rst_last_beat", "+test=late_ref_eight",
            "+test=late_ref_nine", "+test=short_frames", "+test=cut_frames"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The chip feeds the top through bumps about 450 um apart on its TopMetal2
# straps, in an array centred on the die
[power]
# Generated by scripts/power_sources.py from DIE_AREA in flow/top/config.mk
# (4106.4 x 3675.06 um, 10 columns, 9 rows); do not edit by hand.
sources.VDD = [
  ["TopMetal2", 28.2, 3658.4], ["TopMetal2", 478.2, 3658.4], ["TopMetal2", 928.2, 3658.4], ["TopMetal2", 1378.2, 3658.4], ["TopMetal2", 1828.2, 3658.4], ["TopMetal2", 2278.2, 3658.4], ["TopMetal2", 2728.2, 3658.4], ["TopMetal2", 3178.2, 3658.4], ["TopMetal2", 3628.2, 3658.4], ["TopMetal2", 4078.2, 3658.4],
  ["TopMetal2", 28.2, 3204.8], ["TopMetal2", 478.2, 3204.8], ["TopMetal2", 928.2, 3204.8], ["TopMetal2", 1378.2, 3204.8], ["TopMetal2", 1828.2, 3204.8], ["TopMetal2", 2278.2, 3204.8], ["TopMetal2", 2728.2, 3204.8], ["TopMetal2", 3178.2, 3204.8], ["TopMetal2", 3628.2, 3204.8], ["TopMetal2", 4078.2, 3204.8],
  ["TopMetal2", 28.2, 2751.2], ["TopMetal2", 478.2, 2751.2], ["TopMetal2", 928.2, 2751.2], ["TopMetal2", 1378.2, 2751.2], ["TopMetal2", 1828.2, 2751.2], ["TopMetal2", 2278.2, 2751.2], ["TopMetal2", 2728.2, 2751.2], ["TopMetal2", 3178.2, 2751.2], ["TopMetal2", 3628.2, 2751.2], ["TopMetal2", 4078.2, 2751.2],
  ["TopMetal2", 28.2, 2297.6], ["TopMetal2", 478.2, 2297.6], ["TopMetal2", 928.2, 2297.6], ["TopMetal2", 1378.2, 2297.6], ["TopMetal2", 1828.2, 2297.6], ["TopMetal2", 2278.2, 2297.6], ["TopMetal2", 2728.2, 2297.6], ["TopMetal2", 3178.2, 2297.6], ["TopMetal2", 3628.2, 2297.6], ["TopMetal2", 4078.2, 2297.6],
  ["TopMetal2", 28.2, 1844.0], ["TopMetal2", 478.2, 1844.0], ["TopMetal2", 928.2, 1844.0], ["TopMetal2", 1378.2, 1844.0], ["TopMetal2", 1828.2, 1844.0], ["TopMetal2", 2278.2, 1844.0], ["TopMetal2", 2728.2, 1844.0], ["TopMetal2", 3178.2, 1844.0], ["TopMetal2", 3628.2, 1844.0], ["TopMetal2", 4078.2, 1844.0],
  ["TopMetal2", 28.2, 1390.4], ["TopMetal2", 478.2, 1390.4], ["TopMetal2", 928.2, 1390.4], ["TopMetal2", 1378.2, 1390.4], ["TopMetal2", 1828.2, 1390.4], ["TopMetal2", 2278.2, 1390.4], ["TopMetal2", 2728.2, 1390.4], ["TopMetal2", 3178.2, 1390.4], ["TopMetal2", 3628.2, 1390.4], ["TopMetal2", 4078.2, 1390.4],
  ["TopMetal2", 28.2, 936.8], ["TopMetal2", 478.2, 936.8], ["TopMetal2", 928.2, 936.8], ["TopMetal2", 1378.2, 936.8], ["TopMetal2", 1828.2, 936.8], ["TopMetal2", 2278.2, 936.8], ["TopMetal2", 2728.2, 936.8], ["TopMetal2", 3178.2, 936.8], ["TopMetal2", 3628.2, 936.8], ["TopMetal2", 4078.2, 936.8],
  ["TopMetal2", 28.2, 483.2], ["TopMetal2", 478.2, 483.2], ["TopMetal2", 928.2, 483.2], ["TopMetal2", 1378.2, 483.2], ["TopMetal2", 1828.2, 483.2], ["TopMetal2", 2278.2, 483.2], ["TopMetal2", 2728.2, 483.2], ["TopMetal2", 3178.2, 483.2], ["TopMetal2", 3628.2, 483.2], ["TopMetal2", 4078.2, 483.2],
  ["TopMetal2", 28.2, 29.6], ["TopMetal2", 478.2, 29.6], ["TopMetal2", 928.2, 29.6], ["TopMetal2", 1378.2, 29.6], ["TopMetal2", 1828.2, 29.6], ["TopMetal2", 2278.2, 29.6], ["TopMetal2", 2728.2, 29.6], ["TopMetal2", 3178.2, 29.6], ["TopMetal2", 3628.2, 29.6], ["TopMetal2", 4078.2, 29.6],
]
sources.VSS = [
  ["TopMetal2", 28.2, 3642.4], ["TopMetal2", 478.2, 3642.4], ["TopMetal2", 928.2, 3642.4], ["TopMetal2", 1378.2, 3642.4], ["TopMetal2", 1828.2, 3642.4], ["TopMetal2", 2278.2, 3642.4], ["TopMetal2", 2728.2, 3642.4], ["TopMetal2", 3178.2, 3642.4], ["TopMetal2", 3628.2, 3642.4], ["TopMetal2", 4078.2, 3642.4],
  ["TopMetal2", 28.2, 3188.8], ["TopMetal2", 478.2, 3188.8], ["TopMetal2", 928.2, 3188.8], ["TopMetal2", 1378.2, 3188.8], ["TopMetal2", 1828.2, 3188.8], ["TopMetal2", 2278.2, 3188.8], ["TopMetal2", 2728.2, 3188.8], ["TopMetal2", 3178.2, 3188.8], ["TopMetal2", 3628.2, 3188.8], ["TopMetal2", 4078.2, 3188.8],
  ["TopMetal2", 28.2, 2735.2], ["TopMetal2", 478.2, 2735.2], ["TopMetal2", 928.2, 2735.2], ["TopMetal2", 1378.2, 2735.2], ["TopMetal2", 1828.2, 2735.2], ["TopMetal2", 2278.2, 2735.2], ["TopMetal2", 2728.2, 2735.2], ["TopMetal2", 3178.2, 2735.2], ["TopMetal2", 3628.2, 2735.2], ["TopMetal2", 4078.2, 2735.2],
  ["TopMetal2", 28.2, 2281.6], ["TopMetal2", 478.2, 2281.6], ["TopMetal2", 928.2, 2281.6], ["TopMetal2", 1378.2, 2281.6], ["TopMetal2", 1828.2, 2281.6], ["TopMetal2", 2278.2, 2281.6], ["TopMetal2", 2728.2, 2281.6], ["TopMetal2", 3178.2, 2281.6], ["TopMetal2", 3628.2, 2281.6], ["TopMetal2", 4078.2, 2281.6],
  ["TopMetal2", 28.2, 1828.0], ["TopMetal2", 478.2, 1828.0], ["TopMetal2", 928.2, 1828.0], ["TopMetal2", 1378.2, 1828.0], ["TopMetal2", 1828.2, 1828.0], ["TopMetal2", 2278.2, 1828.0], ["TopMetal2", 2728.2, 1828.0], ["TopMetal2", 3178.2, 1828.0], ["TopMetal2", 3628.2, 1828.0], ["TopMetal2", 4078.2, 1828.0],
  ["TopMetal2", 28.2, 1374.4], ["TopMetal2", 478.2, 1374.4], ["TopMetal2", 928.2, 1374.4], ["TopMetal2", 1378.2, 1374.4], ["TopMetal2", 1828.2, 1374.4], ["TopMetal2", 2278.2, 1374.4], ["TopMetal2", 2728.2, 1374.4], ["TopMetal2", 3178.2, 1374.4], ["TopMetal2", 3628.2, 1374.4], ["TopMetal2", 4078.2, 1374.4],
  ["TopMetal2", 28.2, 920.8], ["TopMetal2", 478.2, 920.8], ["TopMetal2", 928.2, 920.8], ["TopMetal2", 1378.2, 920.8], ["TopMetal2", 1828.2, 920.8], ["TopMetal2", 2278.2, 920.8], ["TopMetal2", 2728.2, 920.8], ["TopMetal2", 3178.2, 920.8], ["TopMetal2", 3628.2, 920.8], ["TopMetal2", 4078.2, 920.8],
  ["TopMetal2", 28.2, 467.2], ["TopMetal2", 478.2, 467.2], ["TopMetal2", 928.2, 467.2], ["TopMetal2", 1378.2, 467.2], ["TopMetal2", 1828.2, 467.2], ["TopMetal2", 2278.2, 467.2], ["TopMetal2", 2728.2, 467.2], ["TopMetal2", 3178.2, 467.2], ["TopMetal2", 3628.2, 467.2], ["TopMetal2", 4078.2, 467.2],
  ["TopMetal2", 28.2, 13.6], ["TopMetal2", 478.2, 13.6], ["TopMetal2", 928.2, 13.6], ["TopMetal2", 1378.2, 13.6], ["TopMetal2", 1828.2, 13.6], ["TopMetal2", 2278.2, 13.6], ["TopMetal2", 2728.2, 13.6], ["TopMetal2", 3178.2, 13.6], ["TopMetal2", 3628.2, 13.6], ["TopMetal2", 4078.2, 13.6],
]
