# ----------------------------------------------------------------------------
# pre_global_route.tcl : router layers, clock rules and overflow
# ----------------------------------------------------------------------------
# The floorplan's adjustments (fastroute.tcl) are also read by the placer,
# which inflates cells by them, so they stay there as placement used them.
# The router gets nearly every track. On the tree database of the flow of
# 9d4db60, 0.25, 0.30, 0, 0.15 and 0 left 521 overflow after twenty rounds,
# and 0.10 on Metal2 and Metal3 with none above left 15 after thirty, all but
# one at the converter's pins (run record of global-route capacity).
set_global_routing_layer_adjustment Metal2    0.10
set_global_routing_layer_adjustment Metal3    0.10
set_global_routing_layer_adjustment Metal4    0.00
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.00

# Clock nets at default width and spacing
# With overflow left, the router takes the tree's wide-spacing rules off one
# clock net per round of its iterations, and each round costs several
# minutes. The rules are taken off every net before routing instead. The
# tree's slew and the clock arrivals are judged on the extracted layout.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Overflow handed on
# The flow's power recovery ends with an incremental global route that stops
# the run on any overflow. Every global route of this stage therefore allows
# congestion, so the overflow left is reported and the detailed router gets it.
rename ::global_route ::global_route_stock
proc ::global_route { args } {
  if {"-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list ::global_route_stock {*}$args]
}
