#!/bin/sh
# ----------------------------------------------------------------------------
# reset_report.tcl : reset distribution timing at one mode and corner
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 1 "$0"

# A report for the run records, not a verdict. It loads one corner only, as
# sign-off does, and estimates parasitics from placement, or from the global
# route when the database holds one and the fifth argument is -global_routing.
proc stop { text } {
  puts "reset_report: $text"
  exit 1
}

set arguments [split [string trim [expr {[info exists ::env(LAYOUT_ARGS)] ? $::env(LAYOUT_ARGS) : ""}]] \n]
if {[llength $arguments] ni {4 5}} {
  stop "usage: reset_report.tcl DATABASE func|shift slow|fast REPORT \[-placement|-global_routing\]"
}
lassign $arguments database mode corner report_file parasitics
if {$parasitics eq ""} {
  set parasitics -placement
}
if {$parasitics ni {-placement -global_routing}} {
  stop "no parasitics $parasitics"
}
set root [file normalize [file join [file dirname [info script]] .. ..]]
set sdc  $root/constraints/$mode.sdc
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Database and one corner's libraries
# ----------------------------------------------------------------------------
set views {
  slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
  fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  stop "no corner $corner"
}
lassign [dict get $views $corner] cells pads memories

read_db $database
set block [ord::get_db_block]
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $srams} {
    lappend srams $master
    read_liberty $kit/sg13g2_sram/lib/${master}_$memories.lib
  }
}
read_liberty $root/ip/beauly_adc/beauly_adc_$corner.lib

# The tree builder names its buffers clkbuf, so a database without them is
# timed with ideal clocks
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $tree_built
source $sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics $parasitics

# ----------------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------------
# Every net from an asynchronous reset pin back through buffers and inverters,
# up to the test-mode bypass gate or the pad
set reset_pins 0
set pending {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr reset_pins
      lappend pending [$iterm getNet]
    }
  }
}
set pins [get_pins -quiet {*/RESET_B */SET_B}]
if {$reset_pins == 0 || [llength $pins] != $reset_pins} {
  stop "$reset_pins reset pins in the database, [llength $pins] in the timer"
}
array set seen {}
set nets {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  lappend nets $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend pending $input
    }
  }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
# The worst pin of each net for each limit, from the timer's own check
set worst {slew {0 0 -} capacitance {0 0 -} fanout {0 0 -}}
set over  {slew 0 capacitance 0 fanout 0}
foreach net $nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    stop "the timer has no net [$net getName]"
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -net $sta_net -verbose
  set text [sta::redirect_string_end]
  foreach kind {slew capacitance fanout} {
    if {[regexp "max $kind\\s+(\[-0-9.e\]+)\\s+$kind\\s+(\[-0-9.e\]+)" $text -> limit value]} {
      if {$value > $limit} {
        dict incr over $kind
      }
      if {$value / $limit > [lindex [dict get $worst $kind] 0] / max([lindex [dict get $worst $kind] 1], 1e-9)} {
        dict set worst $kind [list $value $limit [$net getName]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Recovery and removal
# ----------------------------------------------------------------------------
set lines {}
foreach {check delay} {recovery max removal min} {
  set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    lappend lines [format "%-12s no timed path" $check]
    continue
  }
  set failing 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr failing
    }
  }
  set end [lindex $ends 0]
  lappend lines [format "%-12s worst slack %.3f ns at %s from %s, %d of %d endpoints failing" $check \
    [get_property $end slack] [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]] $failing [llength $ends]]
}

foreach kind {slew capacitance fanout} {
  lassign [dict get $worst $kind] value limit name
  lappend lines [format "%-12s worst %.3f against %.3f on %s, %d nets over the limit" $kind \
    $value $limit $name [dict get $over $kind]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report_file w]
puts $out "reset_report.tcl on $database"
puts $out "mode $mode, corner $corner, [expr {$tree_built ? "propagated" : "ideal"}] clocks, parasitics $parasitics"
puts $out "[llength $nets] reset nets, $reset_pins reset pins"
puts $out ""
puts $out [join $lines \n]
puts $out ""
close $out
foreach delay {max min} {
  report_checks -to $pins -path_delay $delay -fields {slew cap fanout} -digits 3 >> $report_file
}
puts [join $lines \n]
puts "reset_report: report in $report_file"
exit 0
