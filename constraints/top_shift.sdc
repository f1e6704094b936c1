# ==============================================================================
# top_shift.sdc  LEVEE-DRE top constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name sen_clk -period 40.0 [get_ports sen_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 1.2  [get_clocks {clk sen_clk cfg_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk sen_clk cfg_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------------------

# The tester takes half of each 40 ns cycle on every port.
set outside [at_mean_arrival clk]
set clk_inputs  [get_ports {fs_valid fs_sof fs_data rst_n}]
set clk_outputs [get_ports {fs_ready cmp_valid cmp_sof cmp_data}]
for {set bit 0} {$bit < 36} {incr bit} {
  lappend clk_inputs  [get_ports scan_in[$bit]]
  lappend clk_outputs [get_ports scan_out[$bit]]
}

set_input_delay  {*}$outside -max 20.0 $clk_inputs
set_input_delay  {*}$outside -min 0.0  $clk_inputs
set_output_delay {*}$outside -max 20.0 $clk_outputs
set_output_delay {*}$outside -min 0.0  $clk_outputs

# ------------------------------------------------------------------------------
# Ports on sen_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival sen_clk]
set sen_inputs [get_ports {sen_valid sen_sof sen_data sen_rst_n scan_in[36]}]

set_input_delay  {*}$outside -max 20.0 $sen_inputs
set_input_delay  {*}$outside -min 0.0  $sen_inputs
set_output_delay {*}$outside -max 20.0 [get_ports scan_out[36]]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out[36]]

# ------------------------------------------------------------------------------
# Ports on cfg_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival cfg_clk]
set cfg_inputs  [get_ports {cfg_req cfg_we cfg_addr cfg_wdata cfg_rst_n scan_in[37]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata scan_out[37]}]

set_input_delay  {*}$outside -max 20.0 $cfg_inputs
set_input_delay  {*}$outside -min 0.0  $cfg_inputs
set_output_delay {*}$outside -max 20.0 $cfg_outputs
set_output_delay {*}$outside -min 0.0  $cfg_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every chain stays in one domain, so the tester's three clocks need no common
# phase. Bound the functional crossings that remain timed to half a cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks sen_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, the bound above stands.
set_false_path -hold -from [get_clocks sen_clk] -to [get_clocks clk]
# Crossing towards sen_clk, as above.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sen_clk]
# Hold has no meaning between unrelated clocks, the bound above stands.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sen_clk]
# Crossing from cfg_clk, as above.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, the bound above stands.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Crossing towards cfg_clk, as above.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between unrelated clocks, the bound above stands.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asynchronous to the tester's clocks. Bound each tree to one
# cycle, input delay included.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n sen_rst_n cfg_rst_n}]
# Removal of an asynchronous assertion has no meaning, the bound above stands.
set_false_path -hold -from [get_ports {rst_n sen_rst_n cfg_rst_n}]
