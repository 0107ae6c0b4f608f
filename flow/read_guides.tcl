# ----------------------------------------------------------------------------
# read_guides.tcl : the global-route stage's guides, read back
# ----------------------------------------------------------------------------
# A saved database reads as unrouted to the global router (grt::have_routes
# is 0 after read_db), so the detailed router and the incremental routes of
# the repair stage are given the guides that the global-route stage wrote.
if { ![grt::have_routes] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  read_guides $::env(RESULTS_DIR)/route.guide
}
