# ----------------------------------------------------------------------------
# post_cts.tcl : constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# SDC can only take once the tree exists. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Macro clock pins
source $::env(FLOW_TCL)/macro_clock_pins.tcl
estimate_parasitics -placement

# Setup repair is bounded in passes and in the share of failing endpoints it
# works on (cts.mk), since the design misses its period by several ns and an
# unbounded repair does not end in a usable time. Hold is then repaired even
# where that costs setup slack that is already missed.
repair_timing -setup -setup_margin 0 -verbose \
  -sequence $::env(POST_CTS_SETUP_SEQUENCE) \
  -max_passes $::env(POST_CTS_SETUP_PASSES) \
  -repair_tns $::env(POST_CTS_SETUP_TNS_PCT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose

detailed_placement
global_connect
report_worst_slack -max
report_worst_slack -min
report_tns
