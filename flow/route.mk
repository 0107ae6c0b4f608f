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

# The converter's and the SRAMs' LEFs carry antenna gate and diffusion areas,
# so the flow's antenna repair after global and detailed routing sees the
# nets that cross their edges.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS = 1

# Router-only layer adjustments (see the hook)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/pre_global_route.tcl
# ----------------------------------------------------------------------------
# Finishing settings
# ----------------------------------------------------------------------------

# Metal and active fill are drawn in the GDS by the project's own step
# (flow/seal_fill.py), with the seal ring, so the flow's database fill is off.
export USE_FILL = 0
