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

# Guides from a fresh global route
# The guides written by the stage come from the incremental routes after
# each repair and from the antenna repair. They hold more Metal2 and less
# Metal4 than a global route of the same cells, and the detailed router
# found 89,210 violations at 30% of its first iteration with them, against
# 50,136 with a fresh global route of the stage database of 4ddcb35 (run
# record of global-route capacity, section 12). The guides are therefore
# written again from one global route of the repaired netlist, diodes in
# place. Its antenna ratios are reported for the detailed-route stage.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_guides.rpt

# Repair on the guides' route
# The stage's repairs timed routes that the guides no longer follow, and the
# fresh route detours some nets around the south macro rows. On the stage
# database of 4037b93 it read setup -1.797 ns (TNS -840.7 ns) at slow, where
# the stage had reported -0.349 ns, and one net of 466 um bounding box took
# 2.4 mm of guides. The netlist is therefore repaired once more on that
# route, and only the nets that the repair changes are routed again.
# The steps follow the stage's own, in which the resizer routes the nets that
# it changes itself and an incremental route serves only the legalization
# after it. With the repairs inside one incremental route, the stage on the
# placement of 5ec3eed stopped on GRT-0228 (an edge usage of 65535).
source $::env(FLOW_TCL)/timing_state.tcl
estimate_parasitics -global_routing
report_state "Guides' route before repair"
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_guides_design.rpt
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_guides_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_state "Guides' route after repair"

write_guides $::env(RESULTS_DIR)/route.guide
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_guides.log

set loose [loose_wire_nets [ord::get_db_block]]
foreach net $loose {
  odb::dbWire_destroy [$net getWire]
}
puts "Wires of the guides' route removed from [llength $loose] nets"
