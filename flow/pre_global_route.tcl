# ----------------------------------------------------------------------------
# pre_global_route.tcl : router layers, clock rules and overflow
# ----------------------------------------------------------------------------
# The floorplan's adjustments (fastroute.tcl) are also read by the placer,
# which inflates cells by them, so they stay there as placement used them.
# Metal2 keeps the largest derating, since a crowded Metal2 slows detailed
# routing. On the timing-driven placement, Metal3 at 0.30 and Metal5 at 0.15
# left 3,843 overflow after five rounds against 8,684 at 0.50 and 0.30
# (runs/timing_driven_place.rst).
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.00
set_global_routing_layer_adjustment Metal5    0.15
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
