# ----------------------------------------------------------------------------
# pre_detail_route.tcl : guides for the detailed router
# ----------------------------------------------------------------------------
# The global-route stage removes its own route wires before it saves
# (flow/post_global_route.tcl). Any wire left that is not FIXED would be taken
# by the router as routing to repair, so the hook stops on one.
source $::env(FLOW_TCL)/route_wires.tcl
set loose [llength [loose_wire_nets [ord::get_db_block]]]
if { $loose } {
  utl::error FLW 910 "$loose nets carry wires that are not FIXED before detailed routing."
}
source $::env(FLOW_TCL)/read_guides.tcl

# Router iterations 0 to 5
# The whole detailed route does not fit in one working session, so this stage
# stops after iteration 5 and saves its wires with the markers left. The
# route's end (flow/route_end.tcl) goes on from those wires in saved chunks.
set ::env(DETAILED_ROUTE_END_ITERATION) 5
