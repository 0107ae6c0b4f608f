#!/bin/sh
# ----------------------------------------------------------------------------
# converter_timing.tcl : interface timing at the converter's pins
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set valid_after  5.65
set setup_before 5.65
set skew_limit   0.6
set corners      {slow fast}

set check converter_timing
source [file join [file dirname [info script]] timing_session.tcl]

# ----------------------------------------------------------------------------
# Converter arcs
# ----------------------------------------------------------------------------
# The timer takes the 5.65 ns from the converter's Liberty, so the arcs are
# held to the requirement before any path is judged.
set outputs {}
foreach bus {dout_a dout_b} {
  for {set bit 11} {$bit >= 0} {incr bit -1} {
    lappend outputs "$bus\[$bit\]"
  }
}
set inputs {en range_a range_b}

set short {}
foreach name [concat $outputs $inputs] {
  set limit [expr {$name in $outputs ? $valid_after : $setup_before}]
  set pin [get_pins -quiet u_adc/$name]
  if {$pin eq ""} {
    lappend short "$name missing"
    continue
  }
  set late 0.0
  foreach edge [get_timing_edges -from [get_pins u_adc/clk] -to $pin] {
    if {[lindex [get_full_name $edge] end] ne "hold"} {
      set late [expr {max($late, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
  }
  if {$late < $limit - 1e-4} {
    lappend short [format "%s %.3f" $name $late]
  }
}
item [expr {[llength $short] == 0}] liberty \
  "[llength $short] of 27 arcs under the required figure (clock to dout $valid_after ns,\
  setup of en and range $setup_before ns) [join $short {, }]"

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# Latest arrival of the rising clk_core edge at a clock pin of one corner, in ns
proc clock_arrival { pin corner } {
  set arrivals [clock_arrivals $pin]
  if {[dict exists $arrivals clk_core $corner]} {
    return [dict get $arrivals clk_core $corner]
  }
  return ""
}

set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}

# ----------------------------------------------------------------------------
# Paths at every pin
# ----------------------------------------------------------------------------
# Outputs are judged at their capture registers, inputs at the converter's
# own setup and hold arcs. The constraints derate the converter's arcs by 10%,
# so its outputs are judged 6.215 ns after its clock pin. The setup slack of
# an output is also given against 5.65 ns, by taking the delay of the arc out
# of the judged path and putting 5.65 ns in its place.
set table         {}
set registers     {}
set judged        {}
set nominal_slack {}
set bare          {}
foreach corner $corners {

  # A SPEF whose names miss the database leaves nets bare and paths fast
  if {$parasitics ne "-placement"} {
    sta::set_cmd_scene [sta::find_scene $corner]
    with_output_to_variable output {
      report_parasitic_annotation -report_unannotated
    }
    if {![regexp {Found \d+ unannotated drivers} $output]} {
      stop "cannot read the parasitic annotation report"
    }
    set unannotated [lmap line [split $output \n] {string map {\\ ""} [string trim $line]}]
  }

  foreach name [concat $outputs $inputs] {
    set pin [get_pins -quiet u_adc/$name]
    set row [format "%-12s %-5s" $name $corner]
    foreach {check delay} {setup max hold min} {
      if {$pin eq ""} {
        item 0 $check/$corner/$name "no pin u_adc/$name"
        append row [format " %8s %-48s" - -]
        continue
      }
      if {$name in $outputs} {
        set ends [find_timing_paths -through $pin -path_delay $delay -scenes $corner]
        set side endpoint
      } else {
        set ends [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
        set side startpoint
      }
      if {[llength $ends] == 0} {
        item 0 $check/$corner/$name "no timed path"
        append row [format " %8s %-48s" - -]
        continue
      }
      set end      [lindex $ends 0]
      set slack    [get_property $end slack]
      set register [get_full_name [get_property $end $side]]
      item [expr {$slack >= 0}] $check/$corner/$name [format "slack %.3f ns, %s" $slack $register]
      dict set judged $check/$corner/$name [format %.3f $slack]
      append row [format " %8.3f %-48s" $slack $register]
      dict set registers $corner [get_full_name [get_cells -of_objects [get_property $end $side]]] 1

      if {$check eq "setup"} {
        set nominal $slack
        # The path starts at the output pin, after the arc
        if {$name in $outputs} {
          set launch [clock_arrival [get_pins u_adc/clk] $corner]
          set data   ""
          foreach point [get_property $end points] {
            if {[get_full_name [get_property $point pin]] eq "u_adc/$name"} {
              set data [get_property $point arrival]
            }
          }
          if {$launch eq "" || $data eq ""} {
            item 0 valid/$corner/$name "no clock arrival at u_adc/clk or no arrival at u_adc/$name on the judged path"
            set nominal ""
          } else {
            set nominal [expr {$slack + ($data - $launch) - $valid_after}]
          }
        }
        dict set nominal_slack $corner $name $nominal
      }

      if {$parasitics ne "-placement"} {
        foreach point [get_property $end points] {
          set driver [get_full_name [get_property $point pin]]
          if {[lsearch -exact $unannotated $driver] >= 0} {
            lappend bare $corner:$driver
          }
        }
      }
    }
    lappend table $row
  }
}

if {$parasitics ne "-placement"} {
  set bare [lsort -unique $bare]
  item [expr {[llength $bare] == 0}] parasitics \
    "[llength $bare] drivers on the judged paths without parasitics [join [lrange $bare 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Clock pin against the interface registers
# ----------------------------------------------------------------------------
# The arrival at u_adc/clk has to match the capture, range and enable
# registers, so its distance from each is held to the tree's skew limit.
set clocks {}
foreach corner $corners {
  set converter [clock_arrival [get_pins u_adc/clk] $corner]
  set times {}
  if {[dict exists $registers $corner]} {
    foreach register [dict keys [dict get $registers $corner]] {
      if {![dict exists $register_clocks $register]} {
        continue
      }
      set time [clock_arrival [dict get $register_clocks $register] $corner]
      if {$time ne ""} {
        lappend times $register $time
      }
    }
  }
  if {$converter eq "" || [llength $times] == 0} {
    item 0 clock/$corner "no clk_core arrival at u_adc/clk or at the interface registers"
    lappend clocks [list $corner - - - - -]
    continue
  }
  set order [lsort -real -stride 2 -index 1 $times]
  lassign [lrange $order 0 1] first earliest
  lassign [lrange $order end-1 end] last latest
  set spread [expr {max(abs($converter - $earliest), abs($converter - $latest))}]
  item [expr {$spread <= $skew_limit}] clock/$corner [format \
    "u_adc/clk at %.3f ns, %d registers from %.3f ns (%s) to %.3f ns (%s), %.3f ns apart at most, limit %.1f ns" \
    $converter [expr {[llength $order] / 2}] $earliest $first $latest $last $spread $skew_limit]
  lappend clocks [list $corner $converter $earliest $latest [expr {[llength $order] / 2}] $spread]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set out [open $report_file w]
puts $out "converter_timing.tcl on $database"
puts $out "constraints $sdc, parasitics from the $source"
puts $out "slack in ns, at the capture register of each output and at the converter's pin for each input"
puts $out ""
puts $out [format "%-12s %-5s %8s %-48s %8s %-48s" pin corner setup "register" hold "register"]
puts $out [join $table \n]
puts $out ""
puts $out [join $report \n]
close $out

# Tables for the integration notes, in reStructuredText
set rule  "================  ======  ==========  ==========  =========="
set lines [list "Converter pin timing" "====================" "" \
  ".. Written by scripts/layout/converter_timing.tcl from [file tail $database]," \
  "   parasitics from the $source." "" \
  "The table below gives the slack in ns at each digital pin of ``u_adc``. Setup of an" \
  "output is judged with the converter's arc derated by 10% (6.215 ns), and again against" \
  "5.65 ns after ``u_adc/clk``. Setup of an input is judged against its 5.65 ns setup arc." \
  "" $rule [format "%-16s  %-6s  %10s  %10s  %10s" Pin Corner Setup "At 5.65 ns" Hold] $rule]
foreach name [concat $outputs $inputs] {
  foreach corner $corners {
    set setup "-"
    set hold  "-"
    if {[dict exists $judged setup/$corner/$name]} {
      set setup [dict get $judged setup/$corner/$name]
    }
    if {[dict exists $judged hold/$corner/$name]} {
      set hold [dict get $judged hold/$corner/$name]
    }
    set nominal "-"
    if {[dict exists $nominal_slack $corner $name] && [dict get $nominal_slack $corner $name] ne ""} {
      set nominal [format %.3f [dict get $nominal_slack $corner $name]]
    }
    lappend lines [format "%-16s  %-6s  %10s  %10s  %10s" "``$name``" $corner $setup $nominal $hold]
  }
}
lappend lines $rule "" \
  "The table below gives the latest arrival in ns of the rising ``clk_core`` edge at" \
  "``u_adc/clk`` and at the capture, range and enable registers, from the clock pad." "" \
  "======  ==========  ==========  ==========  =========  ==========" \
  [format "%-6s  %10s  %10s  %10s  %9s  %10s" Corner u_adc/clk Earliest Latest Registers Apart] \
  "======  ==========  ==========  ==========  =========  =========="
foreach entry $clocks {
  lassign $entry corner converter earliest latest count spread
  if {$converter eq "-"} {
    lappend lines [format "%-6s  %10s  %10s  %10s  %9s  %10s" $corner - - - - -]
  } else {
    lappend lines [format "%-6s  %10.3f  %10.3f  %10.3f  %9d  %10.3f" $corner $converter $earliest $latest $count $spread]
  }
}
lappend lines "======  ==========  ==========  ==========  =========  ==========" ""
set out [open [file rootname $report_file].rst w]
puts $out [join $lines \n]
close $out

if {$failures > 0} {
  puts "converter_timing: $failures items fail, report in $report_file"
  exit 1
}
puts "converter_timing: every item passes, report in $report_file"
exit 0
