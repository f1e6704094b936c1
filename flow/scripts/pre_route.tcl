# ==============================================================================
# pre_route.tcl  Layer adjustments and fences before global routing
# ==============================================================================

# The floorplan stores the global router's settings, so a later change to
# them would need the floorplan rebuilt. They are set again here.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/fence_wrap.tcl
