#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# ring_chain.tcl : ring budgets of two chained chips
# ----------------------------------------------------------------------------

if { [llength $argv] != 1 } {
  puts stderr "usage: ring_chain.tcl CONSTRAINTS.sdc"
  exit 2
}
set constraints [lindex $argv 0]
set failures 0

proc report { name passed text } {
  global failures
  puts "[expr { $passed ? {PASS} : {FAIL} }] $name $text"
  incr failures [expr { !$passed }]
}

proc stop { text } {
  global constraints
  report ring_chain_read 0 $text
  puts "ring_chain: cannot judge $constraints"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The file is evaluated in an interpreter of its own, in which the clock and
# port delay commands record their values and every other SDC command is
# ignored. A line that Tcl cannot evaluate, or a delay that is not a number,
# stops the check.
set sdc [interp create]

$sdc eval {
  array set period {}
  array set delay {}
  set sequence 0

  proc get_ports { patterns } { return $patterns }
  proc get_clocks { patterns } { return $patterns }

  proc create_clock { args } {
    global period
    set name ""
    set value ""
    for { set i 0 } { $i < [llength $args] } { incr i } {
      switch -- [lindex $args $i] {
        -name   { set name  [lindex $args [incr i]] }
        -period { set value [lindex $args [incr i]] }
        -add    {}
        -waveform { incr i }
        default { if { $name eq "" } { set name [lindex [lindex $args $i] 0] } }
      }
    }
    if { ![string is double -strict $value] } {
      error "create_clock $name has no numeric period ($value)"
    }
    set period($name) $value
  }

  # Records delay(KIND,PORT_PATTERN,CLOCK,max|min) as its place in the file
  # and its value. Neither -max nor -min sets both sides.
  proc port_delay { kind arguments } {
    global delay sequence
    set clock ""
    set sides {max min}
    set value ""
    set ports {}
    for { set i 0 } { $i < [llength $arguments] } { incr i } {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock      { set clock [lindex $arguments [incr i]] }
        -max        { set sides max }
        -min        { set sides min }
        -add_delay  {}
        -clock_fall - -rise - -fall - -reference_pin - -network_latency_included - -source_latency_included {
          error "set_${kind}_delay $word is not read by this check"
        }
        default {
          if { $value eq "" } {
            set value $word
          } else {
            set ports [concat $ports $word]
          }
        }
      }
    }
    if { ![string is double -strict $value] } {
      error "set_${kind}_delay on {$ports} has no numeric delay ($value)"
    }
    incr sequence
    foreach port $ports {
      foreach side $sides {
        set delay($kind,$port,$clock,$side) [list $sequence $value]
      }
    }
  }

  proc set_input_delay { args } { port_delay input $args }
  proc set_output_delay { args } { port_delay output $args }

  proc unknown { args } { return "" }
}

if { ![file readable $constraints] } {
  stop "cannot read $constraints"
}
if { [catch { $sdc eval [list source $constraints] } message] } {
  stop "cannot evaluate $constraints: [lindex [split $message \n] 0]"
}

# Value of one delay on a port, from the last command whose port pattern
# matches it
proc delay_of { kind port clock side } {
  global sdc constraints
  set latest 0
  set value  ""
  foreach key [$sdc eval [list array names delay $kind,*,$clock,$side]] {
    set pattern [lindex [split $key ,] 1]
    lassign [$sdc eval [list set delay($key)]] sequence setting
    if { [string match $pattern $port] && $sequence > $latest } {
      set latest $sequence
      set value  $setting
    }
  }
  if { $value eq "" } {
    stop "no set_${kind}_delay -$side on $port against $clock in $constraints"
  }
  return $value
}

if { ![$sdc eval { info exists period(clk_ring) }] } {
  stop "no clk_ring period in $constraints"
}
set period     [$sdc eval { set period(clk_ring) }]
set output_max [delay_of output ring_sdo clk_ring max]
set output_min [delay_of output ring_sdo clk_ring min]
set input_max  [delay_of input  ring_sdi clk_ring max]
set input_min  [delay_of input  ring_sdi clk_ring min]

# ----------------------------------------------------------------------------
# Chain of two chips
# ----------------------------------------------------------------------------
# Board trace and clk_ring skew between two chips, from the interface
# specification (section Clocks and pin timing)
set board_setup 4.0
set board_hold  1.0
set tolerance   1e-6

set valid   [expr { $period - $output_max }]
set held    [expr { 0.0 - $output_min }]
set arrival [expr { $valid + $board_setup }]
set needed  [expr { $input_min + $board_hold }]

report ring_chain_setup [expr { $arrival <= $input_max + $tolerance }] \
  [format "ring_sdo valid %.2f ns after the edge and at the next ring_sdi %.2f ns after it\
           with %.2f ns of board, limit %.2f ns" $valid $arrival $board_setup $input_max]
report ring_chain_hold [expr { $held + $tolerance >= $needed }] \
  [format "ring_sdo held %.2f ns after the edge, the next ring_sdi needs %.2f ns\
           and the board %.2f ns, %.2f ns in all" $held $input_min $board_hold $needed]

if { $failures } {
  puts "ring_chain: $failures of 2 items fail on $constraints"
  exit 1
}
puts "ring_chain: every item passes on $constraints"
