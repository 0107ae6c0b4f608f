# ----------------------------------------------------------------------------
# timing_state.tcl : a routed database with its constraints, and the timing
#                    summary of the stages after routing
# ----------------------------------------------------------------------------
# Needs the flow's load.tcl. Loads DATABASE from the results folder and reads
# the flow's constraints with the clock tree taken as built, as the repair
# stage and the finishing step both time the routed chip.
proc ::load_routed { database } {
  load_design $database 5_1_grt.sdc
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(FLOW_SDC)]
  set_propagated_clock [all_clocks]
}

proc ::report_state { label } {
  puts $label
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
