# ==============================================================================
# post_cts.tcl  Port budgets on the built tree, then repair
# ==============================================================================

# The port budgets count from the tree's mean arrival, which exists only now.
# The flow has dropped SDC_FILE by this stage, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_GATE_DRIVER)] && $::env(CLOCK_GATE_DRIVER) ne ""} {
  source $::env(FLOW_SCRIPTS)/gate_drivers.tcl
}
if {[info exists ::env(CLOCK_GATE_MASTER)]} {
  source $::env(FLOW_SCRIPTS)/tree_balance.tcl
}
if {[info exists ::env(LANE_CLOCK_LATENCY)]} {
  source $::env(FLOW_SCRIPTS)/top_clock.tcl
}
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
source $::env(FENCE_MEMBERS_TCL)
detailed_placement
check_placement -verbose
