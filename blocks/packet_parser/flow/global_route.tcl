# =============================================================================
# global_route.tcl
# Layer adjustment for global routing
# =============================================================================

# Metal2 carries the pin access of every cell, and crowding it slows detailed
# routing most, so it gets the largest reduction.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
