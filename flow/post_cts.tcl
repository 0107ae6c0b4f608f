# ----------------------------------------------------------------------------
# post_cts.tcl : constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# SDC can only take once the tree exists. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
