# ==============================================================================
# fastroute.tcl  Global routing layers and adjustment
# ==============================================================================

# ROUTE_ADJUSTMENTS holds pairs of a layer and the share of its tracks that
# the global router leaves to the detailed router
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
