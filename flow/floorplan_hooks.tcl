# ----------------------------------------------------------------------------
# floorplan_hooks.tcl : macros and scan flops after the pad ring
# ----------------------------------------------------------------------------
source $::env(FLOW_TCL)/macros.tcl
source $::env(FLOW_TCL)/scan_swap.tcl
