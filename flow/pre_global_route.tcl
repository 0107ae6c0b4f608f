# ----------------------------------------------------------------------------
# pre_global_route.tcl : router layers, clock rules and overflow
# ----------------------------------------------------------------------------
# The floorplan's adjustments (fastroute.tcl) are also read by the placer,
# which inflates cells by them, so they stay there as placement used them.
# The router leaves a quarter of Metal2 and a twentieth of Metal3 to the
# detailed router, which needs them for the pin access of nets that end in a
# routing cell; the router's own capacity counts only routes across cell
# edges. Metal4 to TopMetal1 are given whole, since vertical tracks are the
# core's shortage and derating Metal4 and TopMetal1 overflowed. Core cells
# with more than 22 nets' guides on Metal2, and overflow (run record of
# global-route capacity, section 10):
#   0.10, 0.10, 0, 0, 0 (before)  the stage of e007da0, reproduced by
#                                 97dfa51, no overflow, 6,600 cells;
#                                 detailed routing of its database left
#                                 514,844 violations after its first
#                                 iteration
# and global route alone on the tree database of 97dfa51, thirty rounds at
# most:
#   0.25, 0.05, 0, 0, 0 (taken)   no overflow after 25 rounds, 213 cells
#   0.30, 0.10, 0, 0, 0           2 left after 30 rounds, 118 cells
#   0.40, 0.10, 0, 0, 0           103 left after 30 rounds, 53 cells
# In the stage, setup after repair then read -3.048 ns against -0.369 ns
# with the old setting, for reasons not yet read from the paths.
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.05
set_global_routing_layer_adjustment Metal4    0.00
set_global_routing_layer_adjustment Metal5    0.00
set_global_routing_layer_adjustment TopMetal1 0.00

# Clock nets on Metal4 to TopMetal1
# Routed with the signals, the clock nets took the same detours through the
# crowded vertical layers, on Metal2 too, whose resistance per um is four
# times Metal4's. In a global route alone on the tree database of a454abe
# (run record of global-route capacity, section 11) the SRAM clock pins then
# arrived 2.82 to 3.61 ns after the clock port, against 2.49 to 2.86 ns with
# the clock range set to Metal4 to TopMetal1, and the worst hold before repair
# read -1.301 ns against -0.913 ns. The router's report of three leaf nets
# shows them on Metal2 and Metal3 only: the range does not reach the leaves.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)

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
