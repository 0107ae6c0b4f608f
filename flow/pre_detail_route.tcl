# ----------------------------------------------------------------------------
# pre_detail_route.tcl : global routes back for the detailed router
# ----------------------------------------------------------------------------
# The global-route database holds every net's guides, yet grt::have_routes
# reads 0 after read_db on it, and the flow's detailed-route step then stops
# with "Global routing failed". The stage's guide file is read back instead.
if { ![grt::have_routes] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  read_guides $::env(RESULTS_DIR)/route.guide
}
