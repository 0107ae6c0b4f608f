# ----------------------------------------------------------------------------
# route.mk : routing settings
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Setup and hold are repaired again on global-route parasitics, which read
# worse than placement's.
export SKIP_INCREMENTAL_REPAIR = 0

# Plain fill cells only: the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Forty rip-up rounds. They did not remove the overflow in the runs of
# runs/timing_driven_place.rst, where it did not fall steadily from round to
# round (428 left after forty). Overflow left is reported and stops the flow
# before detailed routing (flow.mk).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -allow_congestion -verbose

# Antenna repair on the global route, with diodes; the detailed router's own
# repair would cost a second detailed route and stays off until the first
# one shows nets over the ratio.
export SKIP_ANTENNA_REPAIR           = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT  = 5
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1
export SKIP_REPORT_METRICS = 1

# Router-only layer adjustments (see the hook)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/pre_global_route.tcl

# The stage's route wires are removed before its database is saved
export POST_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/post_global_route.tcl

# ----------------------------------------------------------------------------
# Finishing settings
# ----------------------------------------------------------------------------

# Metal and active fill are drawn in the GDS by the project's own step
# (flow/seal_fill.py), with the seal ring, so the flow's database fill is off.
export USE_FILL = 0
