# ----------------------------------------------------------------------------
# global_route_placed.tcl : clock tree and global route of a placement
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Tree as the flow's stage builds it, without its timing repair
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

# Layers and adjustments of the route stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Global route only, with the overflow left reported
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_iter_step 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_placed.odb
