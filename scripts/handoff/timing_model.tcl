#!/bin/sh
# ----------------------------------------------------------------------------
# timing_model.tcl : hand-off Liberty of a corner, or SDC of a mode
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

# One corner a session: with several corners loaded, a written view takes
# the slow corner's clock-to-output at the fast corner too. The output file
# names what is written: beauly_chip_CORNER.lib, or beauly_chip_MODE.sdc,
# which is written at the typical corner.
set check timing_model
set output [lindex [split [string trim $::env(LAYOUT_ARGS)] \n] 2]
if {[regexp {_(slow|typ|fast)\.lib$} $output -> corner]} {
  set kind liberty
} elseif {[regexp {_(func|shift)\.sdc$} $output]} {
  set kind sdc
  set corner typ
} else {
  puts "FAIL timing_model output must end in _slow.lib, _typ.lib, _fast.lib, _func.sdc or _shift.sdc: $output"
  exit 1
}
set corners [list $corner]
source [file join [file dirname [info script]] .. layout timing_session.tcl]

if {$kind eq "liberty"} {
  write_timing_model -scene $corner -library_name beauly_chip_$corner -cell_name beauly_chip $output
} else {
  write_sdc -no_timestamp $output
}
if {![file exists $output] || [file size $output] == 0} {
  stop "empty $output"
}
puts "PASS timing_model [file tail $output] at $corner from $source"
exit 0
