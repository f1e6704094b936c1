# ==============================================================================
# top_func.sdc  LEVEE-DRE top constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk     -period  8.695 [get_ports clk]
create_clock -name sen_clk -period 16.0   [get_ports sen_clk]
create_clock -name cfg_clk -period 40.0   [get_ports cfg_clk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.48 [get_clocks sen_clk]
set_clock_uncertainty -setup 1.2  [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk sen_clk cfg_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Frame-store link and comparator stream, clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 3.1 [get_ports {fs_valid fs_sof fs_data}]
set_input_delay  {*}$outside -min 0.0 [get_ports {fs_valid fs_sof fs_data}]
set_output_delay {*}$outside -max 3.1 [get_ports fs_ready]
set_output_delay {*}$outside -min 0.0 [get_ports fs_ready]

set_output_delay {*}$outside -max 3.9 [get_ports {cmp_valid cmp_sof cmp_data}]
set_output_delay {*}$outside -min 0.0 [get_ports {cmp_valid cmp_sof cmp_data}]

# rst_n enters beside the link and takes its budget
set_input_delay  {*}$outside -max 3.1 [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_n]

# scan_en and test_mode stay free here, so that the shift paths get hold repair
set_input_delay  {*}$outside -max 3.1 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# Chains on clk: eight in each lane on bits 0 to 31, and four of the top
set clk_scan_in  {}
set clk_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
  lappend clk_scan_in  [get_ports scan_in[$bit]]
  lappend clk_scan_out [get_ports scan_out[$bit]]
}
set_input_delay  {*}$outside -max 3.1 $clk_scan_in
set_input_delay  {*}$outside -min 0.0 $clk_scan_in
set_output_delay {*}$outside -max 3.1 $clk_scan_out
set_output_delay {*}$outside -min 0.0 $clk_scan_out

# ------------------------------------------------------------------------------
# Sensor, sen_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival sen_clk]

set_input_delay  {*}$outside -max 8.0 [get_ports {sen_valid sen_sof sen_data sen_rst_n}]
set_input_delay  {*}$outside -min 0.0 [get_ports {sen_valid sen_sof sen_data sen_rst_n}]

# Chain on sen_clk
set_input_delay  {*}$outside -max 8.0 [get_ports scan_in[36]]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in[36]]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out[36]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[36]]

# ------------------------------------------------------------------------------
# Register port, cfg_clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival cfg_clk]

set_input_delay  {*}$outside -max 20.0 [get_ports {cfg_req cfg_we cfg_addr cfg_wdata cfg_rst_n}]
set_input_delay  {*}$outside -min 0.0  [get_ports {cfg_req cfg_we cfg_addr cfg_wdata cfg_rst_n}]
set_output_delay {*}$outside -max 20.0 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$outside -min 0.0  [get_ports {cfg_ack cfg_rdata}]

# Chain on cfg_clk
set_input_delay  {*}$outside -max 20.0 [get_ports scan_in[37]]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in[37]]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out[37]]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out[37]]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The live FIFO crosses between sen_clk and clk on Gray-coded pointers behind
# two-stage synchronizers. Bound every path either way to less than one clk
# period, so that a pointer's bits arrive within the same sampling cycle.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sen_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, the bound above stands.
set_false_path -hold -from [get_clocks sen_clk] -to [get_clocks clk]
# Write-side pointer and reset state returning to the sensor domain, as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sen_clk]
# Hold has no meaning between asynchronous clocks, the bound above stands.
set_false_path -hold -from [get_clocks clk] -to [get_clocks sen_clk]

# The register port crosses in a four-phase handshake whose address and data
# are held until the acknowledge. Bound its paths to less than one clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, the bound above stands.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledge, read data and reset state towards cfg_clk, as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold has no meaning between asynchronous clocks, the bound above stands.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its own
# synchronizer. Bound each tree to one period of its clock, input delay
# included. A port bound also replaces the crossing bounds above on the paths
# that carry a reset state into another domain. The bound on rst_n is the
# period plus the mean clock arrival, as in the lane's constraints, since its
# input delay counts from that arrival: with the period alone its
# synchronizer missed recovery by 0.38 ns (run top-run-18).
proc reset_bound {clock period} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { return $period }
  return [expr {$period + [sta::time_sta_ui [tcl::mathfunc::min {*}[dict values $means]]]}]
}
set_max_delay [reset_bound clk 8.695] -ignore_clock_latency -from [get_ports rst_n]
# Removal of an asynchronous assertion has no meaning, the bound above stands.
set_false_path -hold -from [get_ports rst_n]
# Sensor reset, as rst_n.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports sen_rst_n]
# Removal of an asynchronous assertion has no meaning, the bound above stands.
set_false_path -hold -from [get_ports sen_rst_n]
# Register-port reset, as rst_n.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Removal of an asynchronous assertion has no meaning, the bound above stands.
set_false_path -hold -from [get_ports cfg_rst_n]
