# ==============================================================================
# fastroute.tcl  Global routing layers and adjustment
# ==============================================================================

# ROUTE_ADJUSTMENTS holds pairs of a layer and the share of its tracks that
# the global router leaves to the detailed router
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ROUTE_REGION_ADJUSTMENTS holds groups of a layer, a box in um and a further
# share that the router leaves free inside that box, on top of the layer's
# own adjustment
if {[info exists ::env(ROUTE_REGION_ADJUSTMENTS)]} {
  foreach {layer x0 y0 x1 y1 adjustment} $::env(ROUTE_REGION_ADJUSTMENTS) {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
  }
}
