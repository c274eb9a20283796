# =============================================================================
# fastroute.tcl
# Routing layers and placement-time layer adjustment
# =============================================================================

# The placer reads this adjustment too, so it stays flat here. The per-layer
# figures for global routing are set in global_route.tcl.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_routing_layers -signal Metal2-Metal5
