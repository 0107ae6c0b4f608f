#!/bin/sh
# ----------------------------------------------------------------------------
# pad_list.tcl : pad list in bond order against the datasheet
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] check_database.tcl]
lassign [check_arguments "pad_list.tcl DATABASE.odb DATASHEET.rst PAD_LIST.rst"] database datasheet output
read_checked_database $database pad_read
if { [catch { open $datasheet } channel] } {
  puts "FAIL pad_read cannot read $datasheet"
  exit 1
}
set text [read $channel]
close $channel

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]

# ----------------------------------------------------------------------------
# Pads and their bond pads
# ----------------------------------------------------------------------------

# Ring pads have a bond pad of their own in front of them. The converter's
# bond pads stand alone in its span and are the pads themselves.
set orphans {}
foreach side {north east south west} {
  set edge($side) {}
}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set type   [[$inst getMaster] getType]
  if { [string match PAD* $type] && $type ne "PAD_SPACER" } {
    set bond [$block findInst IO_BOND_$name]
    if { $bond eq "NULL" } {
      lappend orphans $name
      continue
    }
  } elseif { [string match u_pad_adc_* $name] } {
    set bond $inst
  } else {
    continue
  }

  # Supply pads carry the supply of their master's name
  if { [regexp {IOPad(IOVdd|IOVss|Vdd|Vss)$} $master -> supply] } {
    set iterm [$inst findITerm [string tolower $supply]]
  } else {
    set iterm [$inst findITerm pad]
  }
  set net [expr { $iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName] }]

  # Supply domain from the nets on the cell's supply pins, pad side first
  set rails {}
  foreach pin {iovdd iovss vdd vss} {
    set rail [$inst findITerm $pin]
    lappend rails $pin [expr { $rail eq "NULL" || [$rail getNet] eq "NULL" ? "-" : [[$rail getNet] getName] }]
  }
  if { $bond eq $inst } {
    set domain "converter analog"
    set cell -
  } elseif { [string match *IOVdd $master] || [string match *IOVss $master] } {
    set domain "[dict get $rails iovdd]/[dict get $rails iovss] (I/O)"
    set cell $master
  } elseif { [string match *Vdd $master] || [string match *Vss $master] } {
    set domain "[dict get $rails vdd]/[dict get $rails vss] (core)"
    set cell $master
  } else {
    set domain "[dict get $rails iovdd]/[dict get $rails iovss], [dict get $rails vdd]/[dict get $rails vss]"
    set cell $master
  }

  set box [$bond getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list north [expr { [$die yMax] - $y }] east [expr { [$die xMax] - $x }] \
                      south [expr { $y - [$die yMin] }] west [expr { $x - [$die xMin] }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  lappend edge($side) [list $name $master $net $side $x $y [expr { $side in {north south} ? $x : $y }] \
    [$bond getName] $cell $domain $rails]
}

# Each edge as the datasheet lists it: north and south from west to east,
# east and west from south to north
foreach side {north east south west} {
  set edge($side) [lsort -integer -index 6 $edge($side)]
}

# ----------------------------------------------------------------------------
# Pad list in bond order
# ----------------------------------------------------------------------------

# Bond 1 is the first pad east of the north-west corner, and the count runs
# clockwise.
set ordered [concat $edge(north) [lreverse $edge(east)] [lreverse $edge(south)] $edge(west)]

set channel [open $output w]
set rule "====  ===========================  ==============  =====  ===================  =======================  ========  ========"
puts $channel "Pad list in bond order"
puts $channel "======================"
puts $channel ""
puts $channel ".. Written by scripts/layout/pad_list.tcl from [file tail $database]."
puts $channel ""
puts $channel "The table below lists every bond pad of the die, counted clockwise from the"
puts $channel "north-west corner. Each bond pad takes one wire to the package lead of the"
puts $channel "same number. The pad cell is the I/O cell behind the bond pad, and the"
puts $channel "converter's bond pads have none. The supply domain gives the nets on the"
puts $channel "cell's supply pins, and a signal pad's cell drives its bond pad from IOVDD"
puts $channel "and meets the core on VDD. X and Y give the centre of the bond pad in um from the"
puts $channel "lower left corner of the die."
puts $channel ""
puts $channel $rule
puts $channel [format "%-4s  %-27s  %-14s  %-5s  %-19s  %-23s  %8s  %8s" Lead "Bond pad" Signal Side "Pad cell" \
  "Supply domain" X Y]
puts $channel $rule
set bond 0
foreach entry $ordered {
  lassign $entry name master net side x y position pad cell domain
  puts $channel [format "%-4d  %-27s  %-14s  %-5s  %-19s  %-23s  %8.2f  %8.2f" [incr bond] $pad $net $side $cell \
    $domain [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
puts $channel $rule
close $channel
puts "pad_list: $bond bond pads written to $output"

# ----------------------------------------------------------------------------
# Counts and names
# ----------------------------------------------------------------------------
set converter_pads [llength [lsearch -all -index 0 $ordered u_pad_adc_*]]
set ring_pads      [expr { [llength $ordered] - $converter_pads }]
set missing        [expr { [llength $orphans] ? ", without a bond pad: [join $orphans {, }]" : "" }]
report pad_count [expr { [llength $ordered] == 68 && $ring_pads == 59 && $missing eq "" }] \
  "[llength $ordered] bond pads ($ring_pads ring pads, $converter_pads converter pads), limit 68 (59 and 9)$missing"

# Pad instances are named u_pad_<port>, with the bit appended for a bus, and
# supply pads u_pad_<supply>_<n>
set misnamed {}
foreach entry $ordered {
  lassign $entry name master net
  set port [string tolower [string map {[ _ ] {}} $net]]
  if { $name ne "u_pad_$port" && ![string match u_pad_${port}_* $name] } {
    lappend misnamed "$name on $net"
  }
}
set first [expr { [llength $misnamed] ? ", first: [join [lrange $misnamed 0 4] {, }]" : "" }]
report pad_nets [expr { [llength $misnamed] == 0 }] "[llength $misnamed] pads on a net other than their name's$first"

# ----------------------------------------------------------------------------
# Pad cells and supply domains
# ----------------------------------------------------------------------------

# Inputs pass sg13g2_IOPadIn and outputs sg13g2_IOPadOut30mA, which holds the
# board's 10 pF. Supply pads carry the cell of their supply, and the
# converter's pads are bare bond pads.
set supply_cells {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set wrong_cells {}
set wrong_rails {}
foreach entry $ordered {
  lassign $entry name master net side x y position pad cell domain rails
  set port [$block findBTerm $net]
  if { [string match u_pad_adc_* $name] } {
    set expected bondpad_70x70
  } elseif { [dict exists $supply_cells $net] } {
    set expected [dict get $supply_cells $net]
  } elseif { $port ne "NULL" && [$port getIoType] eq "INPUT" } {
    set expected sg13g2_IOPadIn
  } elseif { $port ne "NULL" && [$port getIoType] eq "OUTPUT" } {
    set expected sg13g2_IOPadOut30mA
  } else {
    set expected "a port's pad"
  }
  if { $master ne $expected } {
    lappend wrong_cells "$name is $master, not $expected"
  }

  if { $cell ne "-" && $rails ne {iovdd IOVDD iovss IOVSS vdd VDD vss VSS} } {
    lappend wrong_rails "$name on [join $rails { }]"
  }
}
report pad_cells [expr { [llength $wrong_cells] == 0 }] \
  "[llength $wrong_cells] pads of another cell than their port's direction or supply needs" $wrong_cells
report pad_supplies [expr { [llength $wrong_rails] == 0 }] \
  "[llength $wrong_rails] I/O cells without iovdd, iovss, vdd and vss on IOVDD, IOVSS, VDD and VSS" $wrong_rails

# ----------------------------------------------------------------------------
# Order against the datasheet's pad ring table
# ----------------------------------------------------------------------------

# The table lists each edge in the directions above. A bus range is written
# as out_data[0] to [7], and the converter span stands for its bond pads in
# the order of its analog pins up its west edge.
set lines [split $text \n]
set start [lsearch -regexp $lines {^Edge +Pads in order *$}]
if { $start < 0 || ![regexp {^=+ +=+ *$} [lindex $lines [expr { $start + 1 }]]] } {
  puts "FAIL pad_read no pad ring table (Edge, Pads in order) in $datasheet"
  exit 1
}
set side ""
foreach line [lrange $lines [expr { $start + 2 }] end] {
  if { [regexp {^=+ +=+ *$} $line] } {
    break
  } elseif { [regexp {^(North|East|South|West) +(.*)$} $line -> heading names] } {
    set side [string tolower $heading]
    set listed($side) $names
  } elseif { $side ne "" } {
    append listed($side) " [string trim $line]"
  }
}

set analog_pins {}
set converter [$block findInst u_adc]
if { $converter ne "NULL" } {
  foreach mterm [[$converter getMaster] getMTerms] {
    if { [$mterm getSigType] eq "ANALOG" } {
      lappend analog_pins [list [[$mterm getBBox] yMin] u_pad_adc_[$mterm getName]]
    }
  }
}
set span [lmap entry [lsort -integer -index 0 $analog_pins] { lindex $entry 1 }]

foreach side {north east south west} {
  if { ![info exists listed($side)] } {
    report pad_order_$side 0 "the datasheet lists no $side edge"
    continue
  }
  set expected {}
  foreach item [split $listed($side) ,] {
    set item [string trim $item]
    if { $item eq "converter span" } {
      lappend expected {*}$span
    } elseif { [regexp {^(\w+)\[(\d+)\] to \[(\d+)\]$} $item -> base first last] } {
      for { set bit $first } { $bit <= $last } { incr bit } {
        lappend expected u_pad_${base}_$bit
      }
    } elseif { [regexp {^\w+$} $item] } {
      lappend expected u_pad_$item
    } else {
      lappend expected "unreadable($item)"
    }
  }

  set found [lmap entry $edge($side) { lindex $entry 0 }]
  set difference ""
  for { set i 0 } { $i < max([llength $found], [llength $expected]) } { incr i } {
    if { [lindex $found $i] ne [lindex $expected $i] } {
      set difference ", first difference at place [expr { $i + 1 }]:\
        layout [expr { $i < [llength $found] ? [lindex $found $i] : {none} }],\
        datasheet [expr { $i < [llength $expected] ? [lindex $expected $i] : {none} }]"
      break
    }
  }
  report pad_order_$side [expr { $difference eq "" }] \
    "[llength $found] pads on the $side edge against [llength $expected] in the datasheet$difference"
}

if { $failures } {
  puts "pad_list: $failures of 8 items fail on $database"
  exit 1
}
puts "pad_list: the pad ring of $database matches the datasheet"
