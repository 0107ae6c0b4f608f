# ----------------------------------------------------------------------------
# pre_global_route.tcl : layer adjustments for global routing only
# ----------------------------------------------------------------------------
# The floorplan's adjustments (fastroute.tcl) are also read by the placer,
# which inflates cells by them, so they are kept there as placement used them.
# For the router the layers above Metal3 are derated less: Metal2 and Metal3
# stay crowded-derated, since detailed routing slows most on a full Metal2,
# and Metal4, Metal5 and TopMetal1 give back capacity to the global router.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
