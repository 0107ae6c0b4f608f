# ----------------------------------------------------------------------------
# place.mk : global and detailed placement settings
# ----------------------------------------------------------------------------

# Timing-driven global placement weights the nets of the worst func paths.
# Scan is stitched after global placement, but the shift paths are short
# and the func paths do not change with the scan order, so the weights hold.
# Trial on the flow of 666269b (OpenSTA, placement parasitics, slow, before
# the tree's repair): WNS -9.04 ns to -1.50 ns, TNS -10,599.70 ns to
# -466.78 ns (record: runs/timing_driven_place.rst).
#
# Target density. Spreading the cells lengthened the nets, and the global
# route then took longer detours through the crowded vertical layers. Each
# placement of the same floorplan, then a global route alone of its tree
# (run record of global-route capacity, section 11):
#   0.57                 HPWL 12.71 m, 169 overflow after 30 rounds, 21.18 m
#   0.70, 1-site padding HPWL 12.66 m, 114 overflow after 30 rounds, 21.14 m
#   0.60 (before)        HPWL 11.96 m, none after 23 rounds, 18.73 m,
#                        setup -10.29 ns and hold -1.30 ns on its routes
#   0.66 (taken)         HPWL 11.51 m, none after 16 rounds, 17.92 m,
#                        setup -6.00 ns and hold -0.16 ns on its routes
# (the last with the clock range of pre_global_route.tcl). The column east of
# the converter grows denser (69.6% of its rows after the tree, from 64.1%),
# and the cells with more than 22 nets' guides on Metal2 from 198 to 318.
export PLACE_DENSITY          = 0.66

# The column east of the converter, between the south macro row and the
# converter's north edge, drew 40% of the detailed router's markers at 0.60
# and fills further at 0.66. Global placement sees it through a partial
# blockage (um, maximum density in percent), which is removed after global
# placement. Each limit was placed, then judged by a global route alone of
# its tree and by the violations at 30% of a first detailed-route iteration
# (run record of global-route capacity, section 12):
#   none                 column 69.6% full after the tree, 53,031 violations
#   85 (taken)           column 63.0%, 47,038 violations, tree setup -0.26 ns
#   75                   column 58.3%, least Metal2 crowding, tree -0.95 ns
#   55                   column 48.5%, setup -10.57 ns on its routes
#
# The route's end left 78% of its last markers in two passages for vertical
# wires, mostly Metal2 shorts where pin access shares the tracks: south of the
# converter's south-east corner and past the west end of the south bank row
# (run record of the route's end, section 5). Both are held thinner, and the
# column is split around them, since partial blockages must not overlap. Each
# limit was placed and judged by the global-route stage, setup at slow on the
# guides' route before and after its repair (run record of the thinned
# passages, sections 2 to 5):
#   none                 passages 63.2% and 46.5% full, tree -1.09 ns, the
#                        stage's repair stopped at -3.04 ns and its
#                        legalization failed (DPL-0036)
#   60                   42.4% and 27.8%, tree -0.80 ns, 17.60 m of guides,
#                        -1.773 ns before and -0.541 ns after
#   50                   35.3% and 23.7%, tree -0.28 ns, 17.94 m of guides,
#                        -3.615 ns before and -0.034 ns after
# At 50% the cells held out went just east of passage 1, north of u_obj4,
# whose bins filled to 85%, and the route stage's first two iterations left
# 23% and 42% more violations than those of 4037b93, 88% on Metal2. That
# band is now held at 75% as well:
#   50, band at 75%      35.5% and 23.0%, the band 56.4% (74.0% without its
#   (taken)              window), tree -0.36 ns
# Windows in um, x0 y0 x1 y1 and maximum density in percent.
export DENSITY_WINDOWS        = 806 1260 1210 1910 85 \
                                806  860  960 1000 85 \
                                690 1000 1210 1260 50 \
                                960  560 1210 1000 50 \
                               1210  880 1600 1200 75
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
