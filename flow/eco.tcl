# ----------------------------------------------------------------------------
# eco.tcl : repair on the routed database, extracted parasitics
# ----------------------------------------------------------------------------
# The stage repairs timing, design rules and antennas on the wires of the
# route's end (ECO_FROM) and routes the nets it changed with the router's
# incremental step. That step routes again every window that holds a
# changed net: on the chip, 3,841 nets redrawn after the repairs spread over
# most windows, and the step had counted 115,547 violations at 60% of its
# work when it was stopped (run record of the route's end), as a new route
# does. The stage therefore serves a repair that touches few nets.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_TCL)/timing_state.tcl
load_routed $::env(ECO_FROM)

# The incremental routes below start from the global-route stage's guides
source $::env(FLOW_TCL)/read_guides.tcl
source $::env(FLOW_TCL)/drt_steps.tcl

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

# Wires of every net whose pins were added, removed or moved since BEFORE
# are removed, so that the router draws them again. Returns their number.
proc redraw_changed { block before } {
  set touched 0
  dict for {name terms} [net_pins $block] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $terms } {
      set net [$block findNet $name]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
}

# The router's incremental step (flow/drt_steps.tcl) draws the redrawn nets,
# and the steps of the route's end's first chunk clear their markers.
proc eco_route { label } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -verbose 1 -single_step_dr
  set left [drt_route_on $label [drt_chunk_steps 0]]
  drt::step_end
  if { ![design_is_routed] } {
    utl::error FLW 912 "Nets are left unrouted after the repair stage's route ($label)."
  }
  return $left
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
report_state "ECO before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before [net_pins $block]

set masters [cell_masters $block]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 200 -verbose
# Hold is repaired to a margin of 0.05 ns, since the stage's own extraction
# is not sign-off's and its first run, at 0.03 ns, was never judged by it.
repair_timing -hold -hold_margin 0.05 -allow_setup_violations -verbose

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

puts "ECO nets redrawn: [redraw_changed $block $before]"
global_route -end_incremental -allow_congestion
puts "ECO route: [eco_route repair] violations left"

# Antennas on the routed wires
# The global-route stage repairs antennas on its own routes, but the guides
# are written again from a fresh global route, so the routed wires are
# checked and repaired here, up to three rounds, with diodes only, so that
# the wires change only where a net gains a pin. The nets that take a diode,
# and those of cells that its placement moved, are routed again. The ratio
# margin of 10% leaves room for the wires that the route's end still moves.
# This check and sign-off's counted the same 2,139 nets on the route stage.
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  incr rounds
  set before [net_pins $block]
  global_route -start_incremental
  repair_antennas -diode_only -ratio_margin 10
  check_placement -verbose
  puts "ECO antenna round $rounds, nets redrawn: [redraw_changed $block $before]"
  global_route -end_incremental -allow_congestion
  puts "ECO antenna round $rounds route: [eco_route "antenna round $rounds"] violations left"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_6_eco.odb
