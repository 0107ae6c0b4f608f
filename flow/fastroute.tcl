# ----------------------------------------------------------------------------
# fastroute.tcl : global routing layers and adjustments
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Lower layers derated most, since detailed routing slows on a crowded Metal2
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.30
set_global_routing_layer_adjustment Metal5    0.30
set_global_routing_layer_adjustment TopMetal1 0.30
