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

  set box [$bond getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list north [expr { [$die yMax] - $y }] east [expr { [$die xMax] - $x }] \
                      south [expr { $y - [$die yMin] }] west [expr { $x - [$die xMin] }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  lappend edge($side) [list $name $master $net $side $x $y [expr { $side in {north south} ? $x : $y }]]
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
set rule "=====  ====================  ====================  ================  =====  ========  ========"
puts $channel "Pad list in bond order"
puts $channel "======================"
puts $channel ""
puts $channel ".. Written by scripts/layout/pad_list.tcl from [file tail $database]."
puts $channel ""
puts $channel "The table below lists every bond pad of the die, counted clockwise from the"
puts $channel "north-west corner. X and Y give the centre of the bond pad in um from the"
puts $channel "lower left corner of the die."
puts $channel ""
puts $channel $rule
puts $channel [format "%-5s  %-20s  %-20s  %-16s  %-5s  %8s  %8s" Bond Instance Master Net Side X Y]
puts $channel $rule
set bond 0
foreach entry $ordered {
  lassign $entry name master net side x y
  puts $channel [format "%-5d  %-20s  %-20s  %-16s  %-5s  %8.2f  %8.2f" [incr bond] $name $master $net $side \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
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
  puts "pad_list: $failures of 6 items fail on $database"
  exit 1
}
puts "pad_list: the pad ring of $database matches the datasheet"
