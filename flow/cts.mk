# ----------------------------------------------------------------------------
# cts.mk : clock tree and post-tree repair settings
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too. Buffers 100 um apart gave
# 18 levels and 4.0 ns of insertion at the slow corner, above the 3.5 ns limit.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 300

# Branch points that fall inside a macro's halo were moved to its edge, up to
# 1.2 mm from their leaves, which put 0.9 ns of skew on the north channel's
# registers (runs/timing_driven_place.rst). Without the macro obstructions
# the branch buffers are legalized into the nearest rows instead. CTS_ARGS
# replaces the flow's own flags, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -no_obstruction_aware

# Timing is repaired in the hook, once the SDC is read on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.05
export FLOW_SDC               = $(SDC_FILE)
export POST_CTS_TCL           = $(FLOW_TCL)/post_cts.tcl

# Bounded setup repair in the hook (see post_cts.tcl)
export POST_CTS_SETUP_SEQUENCE = unbuffer,sizeup,swap,buffer
export POST_CTS_SETUP_PASSES   = 3
export POST_CTS_SETUP_TNS_PCT  = 10
