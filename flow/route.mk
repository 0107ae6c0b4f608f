# ----------------------------------------------------------------------------
# route.mk : routing settings
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Setup is still missed by several ns at this stage, so the flow's repair at
# global route would not end in a usable time and leaves the router a far
# missed clock; setup and hold were repaired after the tree (post_cts.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# Plain fill cells only: the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Global routing ends with overflow left in the core's middle band (see the
# run record), so it is bounded and its result is handed to the detailed
# router. On that guide each detailed-routing iteration takes 40 to 60
# minutes and removes under a third of the violations, so the router stops
# after its first iteration and the layout goes to sign-off as it stands.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 0

# Antenna repair is off. On the congested guide, the global router's repair
# inserted its jumpers and diodes and then spent over half an hour finding
# the nets near each overflowed edge, and the detailed router's repair would
# cost a second detailed route.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_REPORT_METRICS = 1

# Router-only layer adjustments (see the hook)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/pre_global_route.tcl
# ----------------------------------------------------------------------------
# Finishing settings
# ----------------------------------------------------------------------------

# Metal and active fill are drawn in the GDS by the project's own step
# (flow/seal_fill.py), with the seal ring, so the flow's database fill is off.
export USE_FILL = 0
