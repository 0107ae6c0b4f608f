# ----------------------------------------------------------------------------
# route_end.tcl : detailed routing from the route stage's wires to its end
# ----------------------------------------------------------------------------
# The route stage stops after router iteration 5 (flow/pre_detail_route.tcl).
# This stage gives its wires back to the router, which goes on around the
# markers only (flow/drt_steps.tcl), and saves the result with the markers
# left, if any, in its report.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_TCL)/read_guides.tcl
source $::env(FLOW_TCL)/drt_steps.tcl

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_end_drc.rpt -verbose 1 -single_step_dr
set left [drt_route_on "route end"]
drt::step_end

if { ![design_is_routed] } {
  utl::error FLW 911 "Nets are left unrouted after the route's end."
}
puts "Route end: $left violations left"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_end.odb
