# ==============================================================================
# pre_cts.tcl  Fences and clock gates ahead of the tree
# ==============================================================================

source $::env(FLOW_SCRIPTS)/fence_wrap.tcl
source $::env(FLOW_SCRIPTS)/rc_scale.tcl

if {[info exists ::env(CLOCK_GATE_DRIVER)] && $::env(CLOCK_GATE_DRIVER) ne ""} {
  source $::env(FLOW_SCRIPTS)/gate_entry.tcl
}
