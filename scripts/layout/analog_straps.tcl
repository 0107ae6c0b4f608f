#!/bin/sh
# ----------------------------------------------------------------------------
# analog_straps.tcl : converter analog straps to their bond pads
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] check_database.tcl]
set database [check_arguments "analog_straps.tcl DATABASE.odb"]
read_checked_database $database strap_read

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set converter [$block findInst u_adc]
if { $converter eq "NULL" || [[$converter getMaster] getName] ne "beauly_adc" } {
  puts "FAIL strap_read no instance u_adc of beauly_adc in $database"
  exit 1
}

proc box_of { shape } {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Shapes are kept as {layers box}. A via stands on its bottom and top layers,
# and shapes that share a layer are joined when they touch or overlap.
proc joined { a b } {
  lassign $a a_layers a_box
  lassign $b b_layers b_box
  lassign $a_box ax0 ay0 ax1 ay1
  lassign $b_box bx0 by0 bx1 by1
  foreach layer $a_layers {
    if { $layer in $b_layers } {
      return [expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }]
    }
  }
  return 0
}

proc joins_any { shapes others } {
  foreach shape $shapes {
    foreach other $others {
      if { [joined $shape $other] } {
        return 1
      }
    }
  }
  return 0
}

proc strap_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia] }]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [box_of $shape]]
    }
  }
  return $shapes
}

proc pin_shapes { iterm } {
  return [lmap geometry [$iterm getGeometries] {
    list [list [[lindex $geometry 0] getName]] [box_of [lindex $geometry 1]]
  }]
}

# Number of connected pieces among the shapes
proc pieces { shapes } {
  set count 0
  while { [llength $shapes] } {
    incr count
    set front  [lrange $shapes 0 0]
    set shapes [lrange $shapes 1 end]
    while { [llength $front] } {
      set shape [lindex $front 0]
      set front [lrange $front 1 end]
      set rest  {}
      foreach other $shapes {
        if { [joined $shape $other] } {
          lappend front $other
        } else {
          lappend rest $other
        }
      }
      set shapes $rest
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Straps and pins of the analog nets
# ----------------------------------------------------------------------------

# Converter pins carry the port name without its adc_ prefix. The pad side
# is any pad or bond pad pin on the net.
set analog_nets {adc_ina adc_inb adc_refp adc_refn adc_vcm adc_avdd0 adc_avss0 adc_avdd1 adc_avss1}
foreach name $analog_nets {
  set net [$block findNet $name]
  set strap($name)     [expr { $net eq "NULL" ? {} : [strap_shapes $net] }]
  set pad_name($name)  ""
  set pad_pins($name)  {}
  set adc_name($name)  "u_adc/[string range $name 4 end]"
  set adc_pins($name)  {}
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst ne $converter && [regexp {^(PAD|COVER)} [[$inst getMaster] getType]] } {
      set pad_name($name) "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pad_pins($name) {*}[pin_shapes $iterm]
    }
  }
  set iterm [$converter findITerm [string range $name 4 end]]
  if { $iterm ne "NULL" && [$iterm getNet] eq $net } {
    set adc_pins($name) [pin_shapes $iterm]
  }
}

# ----------------------------------------------------------------------------
# One item per strap
# ----------------------------------------------------------------------------
foreach name $analog_nets {
  set item strap_$name
  if { [$block findNet $name] eq "NULL" } {
    report $item 0 "no net $name in $database"
    continue
  } elseif { ![llength $strap($name)] } {
    report $item 0 "no special wire shapes on $name"
    continue
  }

  # Length runs along the centre line: the long sides of the wire shapes,
  # less the overlap of each pair at a joint.
  set wires  {}
  set widths {}
  set length 0
  foreach shape $strap($name) {
    lassign $shape layers box
    lassign $box x0 y0 x1 y1
    if { [llength $layers] == 1 } {
      lappend wires $shape
      lappend widths [expr { min($x1 - $x0, $y1 - $y0) }]
      incr length [expr { max($x1 - $x0, $y1 - $y0) }]
    }
  }
  for { set i 0 } { $i < [llength $wires] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $wires] } { incr j } {
      lassign [lindex $wires $i] a_layers a_box
      lassign [lindex $wires $j] b_layers b_box
      lassign $a_box ax0 ay0 ax1 ay1
      lassign $b_box bx0 by0 bx1 by1
      set dx [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
      set dy [expr { min($ay1, $by1) - max($ay0, $by0) }]
      if { $a_layers eq $b_layers && $dx > 0 && $dy > 0 } {
        incr length [expr { -max($dx, $dy) }]
      }
    }
  }

  set count  [pieces $strap($name)]
  set faults {}
  if { $count != 1 } {
    lappend faults "limit 1 piece"
  }
  if { $pad_name($name) eq "" } {
    lappend faults "no pad pin on $name"
  } elseif { ![joins_any $strap($name) $pad_pins($name)] } {
    lappend faults "misses $pad_name($name)"
  }
  if { ![llength $adc_pins($name)] } {
    lappend faults "no pin $adc_name($name) on $name"
  } elseif { ![joins_any $strap($name) $adc_pins($name)] } {
    lappend faults "misses $adc_name($name)"
  }
  foreach other $analog_nets {
    if { $other ne $name && [joins_any $strap($name) [concat $strap($other) $pad_pins($other) $adc_pins($other)]] } {
      lappend faults "touches $other"
    }
  }

  set figures "[llength $strap($name)] shapes in $count piece[expr { $count == 1 ? {} : {s} }],\
    length [um $length] um, narrowest [um [expr { [llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0 }]] um"
  if { [llength $faults] } {
    report $item 0 "$figures, [join $faults {, }]"
  } else {
    report $item 1 "$figures, joins $pad_name($name) to $adc_name($name), touches no other analog net"
  }
}

if { $failures } {
  puts "analog_straps: $failures of [llength $analog_nets] items fail on $database"
  exit 1
}
puts "analog_straps: every item passes on $database"
