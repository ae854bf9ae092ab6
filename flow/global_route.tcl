# The floorplan's adjustment of 0.25 left one or two overflowing gcell edges
# west of lane 0 that detailed routing then routed clean, so global routing
# gets a little more of each layer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GLOBAL_ROUTE_ADJUSTMENT)
