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
# The router needed 4 h 38 min for its first nine iterations on the stage of
# cf2e6c1 and was not done, which is longer than this stage can be given in
# one working session. It therefore stops after iteration 5 and saves its
# wires with the markers left. The repair stage reads those wires and goes on
# routing from them, and the markers left after it stay open.
set ::env(DETAILED_ROUTE_END_ITERATION) 5
