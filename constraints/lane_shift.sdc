# ==============================================================================
# lane_shift.sdc  Lane partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift: the top's reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# As in the functional mode, each port path is split evenly between the top and
# the lane.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget 20.0

proc budget_inputs {ports budget} {
  global outside
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min 0.0     $ports
}

proc budget_outputs {ports budget} {
  global outside
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0.0     $ports
}

# Reference and live writes
budget_inputs  [get_ports -filter "direction == input" {ref_* live_*}] $port_budget
budget_outputs [get_ports ref_ready] $port_budget

# Commands and results
budget_inputs  [get_ports -filter "direction == input" {lane_index par_*}] $port_budget
budget_outputs [get_ports {par_search_busy par_pass_busy par_read_cycles peak_* sum_* pix_*}] $port_budget

# Neighbour reads
budget_inputs  [get_ports {nbr_srv_* nbr_ret_*}] $port_budget
budget_outputs [get_ports {nbr_req_* nbr_rsp_*}] $port_budget

# Clock gate enables, held open by scan_en
budget_inputs [get_ports en_*] $port_budget

# Chains
budget_inputs  [get_ports scan_in] $port_budget
budget_outputs [get_ports scan_out] $port_budget

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

budget_inputs [get_ports rst_n] $port_budget

# The reset is asynchronous to the tester's clock. Bound its tree to one
# cycle, input delay included.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal of an asynchronous assertion has no meaning here.
set_false_path -hold -from [get_ports rst_n]
