#!/bin/sh
# ----------------------------------------------------------------------------
# converter_timing.tcl : interface timing at the converter's pins
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set valid_after  5.65
set setup_before 5.65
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
# Paths at every pin
# ----------------------------------------------------------------------------
# Outputs are judged at their capture registers, inputs at the converter's
# own setup and hold arcs. The constraints derate the converter's arcs by 10%,
# so its outputs are judged 6.215 ns after its clock pin, which is stricter
# than the 5.65 ns of the requirement.
set table {}
set bare  {}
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
      append row [format " %8.3f %-48s" $slack $register]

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

if {$failures > 0} {
  puts "converter_timing: $failures items fail, report in $report_file"
  exit 1
}
puts "converter_timing: every item passes, report in $report_file"
exit 0
