#!/bin/sh
# ----------------------------------------------------------------------------
# clock_tree.tcl : clock insertion and skew at every corner
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set insertion_limit 3.5
set skew_limit      0.6
set corners         {slow typ fast}

set check clock_tree
source [file join [file dirname [info script]] timing_session.tcl]

sta::find_timing -full_update

# A SPEF whose names miss the database leaves nets without wires, which
# makes the tree look fast. Every tree net must therefore be annotated, except
# the nets from the clock ports to their pads, which are bond pads, and the
# open outputs of the tree's dummy loads.
if {$parasitics ne "-placement"} {
  foreach corner $corners {
    sta::set_cmd_scene [sta::find_scene $corner]
    with_output_to_variable output {
      report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found \d+ unannotated drivers} $output]} {
      stop "cannot read the parasitic annotation report"
    }
    set bare {}
    foreach line [lrange [split $output \n] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [sta::is_clock $pin] && [sta::Pin_net $pin] ne "NULL"} {
        lappend bare $name
      }
    }
    item [expr {[llength $bare] == 0}] parasitics/$corner \
      "[llength $bare] clock tree drivers without parasitics [join [lrange $bare 0 4] {, }]"
  }
}

# ----------------------------------------------------------------------------
# Arrival at every sink
# ----------------------------------------------------------------------------
# Only the rising edge of each clock at its source is kept.
set arrival [dict create]
set reached [dict create]
set sinks   {}
set tied    0
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
    continue
  }
  set name [get_full_name $pin]
  lappend sinks $name
  dict for {clock times} [clock_arrivals $pin] {
    dict for {corner time} $times {
      dict set arrival $clock $corner $name $time
      dict set reached $corner $name 1
    }
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
set clocks [lsort [dict keys $arrival]]
foreach corner $corners {
  set lost {}
  foreach name $sinks {
    if {![dict exists $reached $corner $name]} {
      lappend lost $name
    }
  }
  item [expr {[llength $lost] == 0}] sinks/$corner \
    "[llength $sinks] clock pins, $tied tied off, [llength $lost] reached by no clock [join [lrange $lost 0 4] {, }]"
}

set found 0
foreach corner $corners {
  if {[dict exists $arrival clk_core $corner u_adc/clk]} {
    incr found
  }
}
item [expr {$found == [llength $corners]}] converter_sink \
  "u_adc/clk is a sink of clk_core at $found of [llength $corners] corners"

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------
# Latest arrival is the insertion delay, and the spread of latest arrivals
# over the sinks of one clock is its skew, both with the late derate.
set summary  {}
set extremes {}
foreach clock $clocks {
  foreach corner $corners {
    if {![dict exists $arrival $clock $corner]} {
      item 0 insertion/$clock/$corner "no sink"
      continue
    }
    set order [lsort -real -stride 2 -index 1 [dict get $arrival $clock $corner]]
    lassign [lrange $order 0 1] first earliest
    lassign [lrange $order end-1 end] last latest
    set skew [expr {$latest - $earliest}]

    item [expr {$latest <= $insertion_limit}] insertion/$clock/$corner \
      [format "%.3f ns at %s, limit %.1f ns" $latest $last $insertion_limit]
    item [expr {$skew <= $skew_limit}] skew/$clock/$corner \
      [format "%.3f ns from %s to %s, limit %.1f ns" $skew $first $last $skew_limit]
    lappend summary [format "%-9s %-5s %6d %8.3f %8.3f %8.3f  %s" \
      $clock $corner [expr {[llength $order] / 2}] $earliest $latest $skew $last]

    lappend extremes "$clock $corner, five earliest and five latest sinks"
    foreach {name time} [concat [lrange $order 0 9] [lrange $order end-9 end]] {
      lappend extremes [format "  %8.3f  %s" $time $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set macro_pins {}
foreach name [lsort $sinks] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getMaster]
  if {![$master isBlock]} {
    continue
  }
  set rows 0
  foreach clock $clocks {
    if {![dict exists $arrival $clock slow $name]} {
      continue
    }
    set times [lmap corner $corners {format %6.3f [dict get $arrival $clock $corner $name]}]
    lappend macro_pins [format "%-46s %-9s %s" $name $clock [join $times "  "]]
    incr rows
  }
  if {$rows == 0} {
    lappend macro_pins [format "%-46s %-9s %s" $name none "no clock arrival"]
  }
}

set out [open $report_file w]
puts $out "clock_tree.tcl on $database"
puts $out "constraints $sdc, parasitics from the $source"
puts $out "latest arrival of the rising clock edge at each sink, in ns from the clock pad"
puts $out ""
puts $out [format "%-9s %-5s %6s %8s %8s %8s  %s" clock corner sinks earliest latest skew "latest sink"]
puts $out [join $summary \n]
puts $out ""
puts $out "macro clock pins, arrival at [join $corners {, }]"
puts $out [join $macro_pins \n]
puts $out ""
puts $out [join $extremes \n]
puts $out ""
puts $out [join $report \n]
close $out

if {$failures > 0} {
  puts "clock_tree: $failures items fail, report in $report_file"
  exit 1
}
puts "clock_tree: every item passes, report in $report_file"
exit 0
