# ----------------------------------------------------------------------------
# place.mk : global and detailed placement settings
# ----------------------------------------------------------------------------

# Timing-driven global placement weights the nets of the worst func paths.
# Scan is stitched after global placement, but the shift paths are short
# and the func paths do not change with the scan order, so the weights hold.
# Trial on the flow of 666269b (OpenSTA, placement parasitics, slow, before
# the tree's repair): WNS -9.04 ns to -1.50 ns, TNS -10,599.70 ns to
# -466.78 ns (record: runs/timing_driven_place.rst).
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair puts buffers on long wires wherever the wire runs, and a wire from
# the bank channel to the west of the middle band runs over the converter.
# Such a buffer can lie over 400 um from the nearest free row.
export DETAIL_PLACEMENT_ARGS  = -max_displacement 500

# Hooks
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_TCL)/converter_registers.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_TCL)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_TCL)/post_detail_place.tcl

# The reset trees are built on the globally placed and stitched netlist,
# before repair, which would otherwise split each reset net into chains of
# its weakest buffer.
export PRE_RESIZE_TCL         = $(FLOW_TCL)/reset_tree.tcl
