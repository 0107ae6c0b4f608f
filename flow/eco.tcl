# ----------------------------------------------------------------------------
# eco.tcl : repair on the routed database, extracted parasitics
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The incremental routes below start from the global-route stage's guides
source $::env(FLOW_TCL)/read_guides.tcl

proc report_state { label } {
  puts "ECO $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Pins and places of every signal net, to find the nets an edit touched
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_state "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before [net_pins $block]

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 200 -verbose
repair_timing -hold -hold_margin 0.03 -allow_setup_violations -verbose
detailed_placement
check_placement -verbose

# Wires of every net whose pins were added, removed or moved are redrawn
set after [net_pins $block]
set touched 0
dict for {name terms} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $terms } {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO nets redrawn: $touched"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_state "after repair"
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
