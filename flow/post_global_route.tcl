# ----------------------------------------------------------------------------
# post_global_route.tcl : the global-route stage's database without route wires
# ----------------------------------------------------------------------------
# By the end of the stage the database holds most global routes as wires
# along the routing cells' centres, between the tracks. The antenna repair
# writes them: it turns the global routes into wires to measure their
# antenna ratios, and leaves them in the database. A step-by-step run on the
# tree database counted no such wires after the global route, its parasitic
# estimate, an incremental route or check_antennas, and 110,469 nets with
# them after repair_antennas (run record of global-route capacity, section
# 11). The detailed router took them as its own routing to repair and
# stopped with DRT-1231 (section 8), so they are removed here, after the
# stage has written its guides and before it writes its database. Only the
# converter straps, drawn FIXED in the floorplan, are kept.
source $::env(FLOW_TCL)/route_wires.tcl
set loose [loose_wire_nets [ord::get_db_block]]
foreach net $loose {
  odb::dbWire_destroy [$net getWire]
}
puts "Global-route wires removed from [llength $loose] nets"
