# =============================================================================
# global_route.tcl
# Routing resource reduction by layer
# =============================================================================

# A crowded Metal2 slows detailed routing most, so the lower layers keep more
# room than the upper ones. Set here rather than at the floorplan, because the
# placer reads the adjustments too and would inflate the cells by them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
