# ==============================================================================
# pre_route.tcl  Layer adjustments and fences before global routing
# ==============================================================================

# The floorplan stores the global router's settings, so a later change to
# them would need the floorplan rebuilt. They are set again here.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/fence_wrap.tcl
source $::env(FLOW_SCRIPTS)/rc_scale.tcl
if {[info exists ::env(MACRO_BLOCKAGES)] && $::env(MACRO_BLOCKAGES)} {
  source $::env(FLOW_SCRIPTS)/macro_blockages.tcl
}
if {[info exists ::env(LANE_DIODES)] && $::env(LANE_DIODES)} {
  source $::env(FLOW_SCRIPTS)/lane_diodes.tcl
}

# Where the level allows the router to end with overflow, the flow's own
# incremental reroutes after the first route must allow it too, or the step
# stops on the same few edges.
if {[string match *-allow_congestion* $::env(GLOBAL_ROUTE_ARGS)] && [info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    ::global_route_strict {*}$args
  }
}
