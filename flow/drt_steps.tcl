# ----------------------------------------------------------------------------
# drt_steps.tcl : detailed routing that goes on from the wires in the database
# ----------------------------------------------------------------------------
# A plain detailed_route starts with iterations that rip up and reroute every
# net, even where the database already holds wires: on the chip the repair
# stage's first iteration counted violations like a new route (run record of
# the repairs of shape, revolutions and ring budget, section 6). Run one step
# at a time instead (detailed_route -single_step_dr, then drt::step_dr), the
# router keeps the wires. Its incremental step (rip-up mode 3) visits the
# whole chip, routes what is open and counts the violations, which then
# steer the following steps around the markers only. On the route stage's
# database of 4037b93 that step kept all 14.81 m of wire and counted 18,599
# violations in 1 min 44 s at 14 threads (the route stage's own count after
# its iteration 5: 18,551).
#
# A step is {size offset maze_end_iter drc_cost marker_cost fixed_shape_cost
# marker_decay ripup_mode follow_guide}; ripup_mode 0 rips up nets at the
# markers, 3 is the incremental step. The schedule below is the project's,
# from the router's costs of 8 (shape and DRC) and 32 (marker). It has no
# step that rips up every net. On the route stage's database of 4037b93 the
# first such step (offset 0, costs 8 and 32) took 22 min at 11 threads and
# left 14,657 violations of 18,599, and the second was at 13,720 at 70% of
# its work, so the costs now rise from chunk to chunk.

set ::drt_incremental_step {7 0 3 8 32 8 0.95 3 true}

# The three steps of one chunk of the route's end (flow/route_end.tcl): the
# window at offsets 0, -2 and -4, the DRC cost doubled from chunk to chunk
# from 8, the marker cost from 32 every second chunk, sixteen maze rounds
# from the fourth chunk on and windows of five gcells from the seventh.
proc ::drt_chunk_steps { chunk } {
  set drc    [expr { 8 << min($chunk, 8) }]
  set marker [expr { 32 << min($chunk / 2, 5) }]
  set maze   [expr { $chunk >= 3 ? 16 : 8 }]
  set size   [expr { $chunk >= 6 ? 5 : 7 }]
  set steps {}
  foreach offset {0 -2 -4} {
    lappend steps [list $size $offset $maze $drc $marker 8 0.95 0 false]
  }
  return $steps
}

# Runs the incremental step, then the given steps until no violation is
# left. Returns the count.
proc ::drt_route_on { label steps } {
  set t0 [clock seconds]
  drt::step_dr {*}$::drt_incremental_step
  set count [drt::detailed_route_num_drvs]
  puts "DRT-STEPS $label incremental: $count violations, [expr {[clock seconds] - $t0}] s"
  foreach step $steps {
    if { $count == 0 } {
      break
    }
    set t0 [clock seconds]
    drt::step_dr {*}$step
    set count [drt::detailed_route_num_drvs]
    puts "DRT-STEPS $label step {$step}: $count violations, [expr {[clock seconds] - $t0}] s"
  }
  return $count
}
