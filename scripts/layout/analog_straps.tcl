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

# Layers of a wire shape, a via on its bottom and top layers
proc layers_of { shape } {
  if { ![$shape isVia] } {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia] }]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# The same for a special wire shape
proc special_layers { shape } {
  if { ![$shape isVia] } {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia] }]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc wire_shapes { net } {
  set shapes {}
  if { [$net getWire] eq "NULL" } {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $step] } {
      set shape [odb::dbWirePathShape_shape_get $step]
      lappend shapes [list [layers_of $shape] [box_of $shape]]
    }
  }
  return $shapes
}

proc special_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      lappend shapes [list [special_layers $shape] [box_of $shape]]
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
# is the bond pad on the net, and the port's own pin.
set analog_nets {adc_ina adc_inb adc_refp adc_refn adc_vcm adc_avdd0 adc_avss0 adc_avdd1 adc_avss1}
foreach name $analog_nets {
  set net [$block findNet $name]
  set strap($name)     [expr { $net eq "NULL" ? {} : [wire_shapes $net] }]
  set special($name)   [expr { $net eq "NULL" ? {} : [special_shapes $net] }]
  set pad_name($name)  ""
  set pad_pins($name)  {}
  set port_pins($name) {}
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
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lappend port_pins($name) [list [list [[$pin_box getTechLayer] getName]] [box_of $pin_box]]
      }
    }
  }
  set iterm [$converter findITerm [string range $name 4 end]]
  if { $iterm ne "NULL" && [$iterm getNet] eq $net } {
    set adc_pins($name) [pin_shapes $iterm]
  }
}

# Supply metal near the straps, to hold them apart from the core ring
set reach [expr { 10 * $dbu }]
set near  {}
foreach name $analog_nets {
  foreach shape $strap($name) {
    lappend near [lindex $shape 1]
  }
}
set supply {}
if { [llength $near] } {
  set low_x  [expr { [tcl::mathfunc::min {*}[lmap box $near { lindex $box 0 }]] - $reach }]
  set low_y  [expr { [tcl::mathfunc::min {*}[lmap box $near { lindex $box 1 }]] - $reach }]
  set high_x [expr { [tcl::mathfunc::max {*}[lmap box $near { lindex $box 2 }]] + $reach }]
  set high_y [expr { [tcl::mathfunc::max {*}[lmap box $near { lindex $box 3 }]] + $reach }]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape xMin] < $high_x && [$shape xMax] > $low_x && [$shape yMin] < $high_y && [$shape yMax] > $low_y } {
          lappend supply [list [$net getName] [special_layers $shape] [box_of $shape]]
        }
      }
    }
  }
}

# Closest approach, in um, of two boxes
proc distance { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr { max(0, max($ax0, $bx0) - min($ax1, $bx1)) }]
  set dy [expr { max(0, max($ay0, $by0) - min($ay1, $by1)) }]
  return [expr { hypot($dx, $dy) / $::dbu }]
}

# ----------------------------------------------------------------------------
# One item per strap
# ----------------------------------------------------------------------------
set top_level [[[[ord::get_db] getTech] findLayer TopMetal1] getRoutingLevel]
foreach name $analog_nets {
  set item strap_$name
  set net  [$block findNet $name]
  if { $net eq "NULL" } {
    report $item 0 "no net $name in $database"
    continue
  }
  set faults {}
  if { [llength $special($name)] } {
    set special_layers [lsort -unique [concat {*}[lmap shape $special($name) { lindex $shape 0 }]]]
    lappend faults "[llength $special($name)] special wire shapes on [join $special_layers {, }],\
      which extraction does not read"
  }
  if { ![llength $strap($name)] } {
    report $item 0 "no wire on $name[expr { [llength $faults] ? ", [join $faults {, }]" : {} }]"
    continue
  }

  # Length runs along the centre line: the long sides of the wire shapes,
  # less the overlap of each pair at a joint.
  set wires  {}
  set widths {}
  set length 0
  set above  {}
  foreach shape $strap($name) {
    lassign $shape layers box
    lassign $box x0 y0 x1 y1
    foreach layer $layers {
      if { [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_level } {
        lappend above $layer
      }
    }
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

  set count [pieces $strap($name)]
  if { $count != 1 } {
    lappend faults "limit 1 piece"
  }
  if { [llength $above] } {
    lappend faults "on [join [lsort -unique $above] {, }] above TopMetal1"
  }
  if { $pad_name($name) eq "" } {
    lappend faults "no pad pin on $name"
  } elseif { ![joins_any $strap($name) $pad_pins($name)] } {
    lappend faults "misses $pad_name($name)"
  }
  if { ![llength $port_pins($name)] } {
    lappend faults "no port pin $name"
  } elseif { ![joins_any $strap($name) $port_pins($name)] } {
    lappend faults "misses port pin $name"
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

  # Spacing to the supply on each layer of the strap, by the layer's rule
  set closest {}
  foreach shape $strap($name) {
    lassign $shape layers box
    foreach entry $supply {
      lassign $entry supply_net supply_layers supply_box
      foreach layer $layers {
        if { $layer ni $supply_layers } {
          continue
        }
        set rule [expr { [[[[ord::get_db] getTech] findLayer $layer] getSpacing] / double($dbu) }]
        set gap  [distance $box $supply_box]
        if { $closest eq "" || $gap - $rule < [lindex $closest 0] - [lindex $closest 3] } {
          set closest [list $gap $supply_net $layer $rule]
        }
      }
    }
  }
  set clear "no supply within [um $reach] um"
  if { $closest ne "" } {
    lassign $closest gap supply_net layer rule
    set clear [format "%.2f um from %s on %s, rule %.2f um" $gap $supply_net $layer $rule]
    if { $gap < $rule } {
      lappend faults $clear
    }
  }

  set figures "[llength $strap($name)] wire shapes in $count piece[expr { $count == 1 ? {} : {s} }],\
    length [um $length] um, narrowest [um [expr { [llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0 }]] um"
  if { [llength $faults] } {
    report $item 0 "$figures, [join $faults {, }]"
  } else {
    report $item 1 "$figures, joins $pad_name($name) and port $name to $adc_name($name), $clear,\
      touches no other analog net"
  }
}

if { $failures } {
  puts "analog_straps: $failures of [llength $analog_nets] items fail on $database"
  exit 1
}
puts "analog_straps: every item passes on $database"
