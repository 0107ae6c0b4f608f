#!/bin/sh
# ----------------------------------------------------------------------------
# make_bad_floorplan_figures.tcl : narrow die, lost rows, wrong target
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set arguments [split [string trim [expr { [info exists ::env(LAYOUT_ARGS)] ? $::env(LAYOUT_ARGS) : "" }]] \n]
if { [llength $arguments] != 4 } {
  puts "usage: make_bad_floorplan_figures.tcl PLACED.odb floorplan.mk BAD.odb BAD.mk"
  exit 2
}
lassign $arguments good_database good_settings bad_database bad_settings
read_db $good_database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# fp_square, fp_die_from_core and fp_core_limited: the die cut to 2200 um
# wide, narrower than the 21 east pads need
set die [$block getDieArea]
set box [odb::Rect]
$box init [$die xMin] [$die yMin] [expr { [$die xMin] + 2200 * $dbu }] [$die yMax]
$block setDieArea $box
puts "die cut to 2200 um wide"

# fp_utilization: every second row removed
set i 0
foreach row [$block getRows] {
  if { $i % 2 } {
    odb::dbRow_destroy $row
  }
  incr i
}
puts "removed [expr { $i / 2 }] of $i rows"
write_db $bad_database

# fp_target: the flow sized for 60%
set channel [open $good_settings]
set text [read $channel]
close $channel
regsub -line {^(export\s+CORE_TARGET_UTILIZATION\s*=\s*)\S+} $text {\160} text
set channel [open $bad_settings w]
puts -nonewline $channel $text
close $channel
puts "CORE_TARGET_UTILIZATION set to 60 in $bad_settings"
