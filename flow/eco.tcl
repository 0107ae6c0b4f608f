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
  foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -digits 3
  }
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

# Master of every placed cell, to find the new and resized ones
proc cell_masters { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# Extraction leaves wires that the detailed router then rejects as
# non-orthogonal (DRT-1010), so the routed database is extracted by a run of
# its own before this stage, and here only after the result is saved.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
report_state "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before [net_pins $block]

remove_fillers
set masters [cell_masters $block]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 200 -verbose
repair_timing -hold -hold_margin 0.03 -allow_setup_violations -verbose

# Only new and resized cells are legalized. Every other cell is locked, so
# that its routed nets keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# The router starts from the route stage's wires and the redrawn nets. It
# stops after iteration 3 of its schedule for the same reason as the route
# stage (flow/pre_detail_route.tcl). On the chip its first iteration counted
# violations like a new route (run record of the third detailed route).
global_route -end_incremental -allow_congestion
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 3 -verbose 1]
detailed_route {*}$drt_args

# Antennas on the routed wires
# The global-route stage repairs antennas on its own routes, but the guides
# are written again from a fresh global route, so the routed wires are
# checked and repaired here, up to three rounds.
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$drt_args
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction at each timing corner, scaled as the layout checks scale it
source $::env(PROJECT_DIR)/scripts/layout/rc_corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} $rc_corners {
  if { $corner eq "typ" } {
    continue
  }
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  set spef $::env(RESULTS_DIR)/5_4_eco_after_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}
report_state "after repair"
