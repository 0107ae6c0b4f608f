# ----------------------------------------------------------------------------
# post_global_route.tcl : the global-route stage's database without route wires
# ----------------------------------------------------------------------------
# By the end of the stage the database holds most global routes as wires
# along the routing cells' centres, between the tracks. A global route alone
# leaves none, and the antenna repair already warns that its routing source
# is detailed routing (GRT-0121), so a step between the two writes them; it
# has not been isolated. The detailed router took them as its own routing to
# repair and stopped with DRT-1231 (run record of global-route capacity,
# section 8), so they are removed here, after the stage has written its
# guides and before it writes its database. Only the converter straps, drawn
# FIXED in the floorplan, are kept.
source $::env(FLOW_TCL)/route_wires.tcl
set loose [loose_wire_nets [ord::get_db_block]]
foreach net $loose {
  odb::dbWire_destroy [$net getWire]
}
puts "Global-route wires removed from [llength $loose] nets"
