# ----------------------------------------------------------------------------
# route_end.tcl : one chunk of detailed routing from the wires saved
# ----------------------------------------------------------------------------
# The route stage stops after router iteration 5 (flow/pre_detail_route.tcl).
# The router then goes on from its wires around the markers only
# (flow/drt_steps.tcl), in chunks of three steps, each a run of its own that
# reads the chunk before and saves its result, so that a route that does not
# fit one working session goes on from the last chunk saved. Chunk
# ROUTE_END_CHUNK reads ROUTE_END_FROM and writes 5_5_route_end_CHUNK.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_END_FROM) 5_1_grt.sdc
source $::env(FLOW_TCL)/read_guides.tcl
source $::env(FLOW_TCL)/drt_steps.tcl

set chunk $::env(ROUTE_END_CHUNK)
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_route_end_$chunk.rpt -verbose 1 -single_step_dr
set left [drt_route_on "route end chunk $chunk" [drt_chunk_steps $chunk]]
drt::step_end

if { ![design_is_routed] } {
  utl::error FLW 911 "Nets are left unrouted after chunk $chunk of the route's end."
}
puts "Route end chunk $chunk: $left violations left"
orfs_write_db $::env(RESULTS_DIR)/5_5_route_end_$chunk.odb
