# ----------------------------------------------------------------------------
# timing_state.tcl : the slack and design-rule summary of the repair stages
# ----------------------------------------------------------------------------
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
