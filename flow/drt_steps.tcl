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
# markers, 3 is the incremental step. The schedule below is the project's:
# the router's costs of 8 (shape and DRC) and 32 (marker), raised every seven
# steps, the window offset stepped through 0 to -6, and smaller windows with
# more maze rounds at the end. It has no step that rips up every net.

set ::drt_incremental_step {7 0 3 8 32 8 0.95 3 true}

proc ::drt_schedule {} {
  set steps {}
  foreach {size maze drc marker} {
    7  8   8   32
    7  8  16   32
    7  8  32   32
    7 16  64   64
    5 16 128  128
    5 32 256  256
    3 32 512  512
  } {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      if { $offset <= -$size } {
        continue
      }
      lappend steps [list $size $offset $maze $drc $marker 8 0.95 0 false]
    }
  }
  return $steps
}

# Runs the incremental step, then the schedule until no violation is left or
# until eight steps in a row bring no new lowest count. Returns the count.
proc ::drt_route_on { label } {
  set t0 [clock seconds]
  drt::step_dr {*}$::drt_incremental_step
  set count [drt::detailed_route_num_drvs]
  puts "DRT-STEPS $label incremental: $count violations, [expr {[clock seconds] - $t0}] s"
  set best $count
  set stale 0
  set index 0
  foreach step [drt_schedule] {
    if { $count == 0 || $stale >= 8 } {
      break
    }
    set t0 [clock seconds]
    drt::step_dr {*}$step
    set count [drt::detailed_route_num_drvs]
    puts "DRT-STEPS $label step $index {$step}: $count violations, [expr {[clock seconds] - $t0}] s"
    if { $count < $best } {
      set best $count
      set stale 0
    } else {
      incr stale
    }
    incr index
  }
  if { $count > 0 } {
    puts "DRT-STEPS $label ended with $count violations after $index steps"
  }
  return $count
}
