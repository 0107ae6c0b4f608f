# ----------------------------------------------------------------------------
# converter_straps.tcl : converter supply straps, analog straps, span blockages
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set top1  [$tech findLayer TopMetal1]
set top2  [$tech findLayer TopMetal2]
set via   [$tech findVia TopVia2EWNS]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "beauly_adc" } {
    set converter $inst
  }
}
set box [$converter getBBox]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Pin rectangles of a converter terminal on one layer, in die coordinates.
# The converter is always placed R0, so its pins only shift.
proc pin_boxes { iterm layer } {
  lassign [[$iterm getInst] getLocation] x y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape getTechLayer] eq $layer } {
        lappend boxes [list [expr { $x + [$shape xMin] }] [expr { $y + [$shape yMin] }] \
                            [expr { $x + [$shape xMax] }] [expr { $y + [$shape yMax] }]]
      }
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Digital supply straps
# ----------------------------------------------------------------------------

# The TopMetal2 stripes of the core grid end at the halo. Each one that lies
# in front of dvdd or dvss on its own net is carried across the halo, and a
# TopMetal1 stub from the pin meets it just outside the macro.
set stub_end [expr { [$box xMax] + [um 12] }]
set straps 0
foreach pin {dvdd dvss} {
  set iterm [$converter findITerm $pin]
  set net   [$iterm getNet]
  set swire [odb::dbSWire_create $net ROUTED]
  lassign [lindex [pin_boxes $iterm $top1] 0] pin_x0 pin_y0 pin_x1 pin_y1
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if { [$shape isVia] || [$shape getTechLayer] ne $top2 || [$shape getDX] < [$shape getDY] } {
        continue
      }
      if { [$shape yMin] < $pin_y0 || [$shape yMax] > $pin_y1 || [$shape xMin] < [$box xMax] } {
        continue
      }
      if { [$shape xMin] > [$box xMax] + [um [expr { 2 * $::env(CONVERTER_HALO) }]] } {
        continue
      }
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      odb::dbSBox_create $swire $top2 [expr { [$box xMax] + [um 2] }] $y0 [$shape xMin] $y1 STRIPE
      odb::dbSBox_create $swire $top1 $pin_x0 $y0 $stub_end $y1 STRIPE
      for { set x [expr { [$box xMax] + [um 4] }] } { $x <= $stub_end - [um 2] } { incr x [um 2.2] } {
        for { set y [expr { $y0 + [um 1.2] }] } { $y <= $y1 - [um 1.2] } { incr y [um 2.2] } {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
      }
      incr straps
    }
  }
}
puts "Converter supply: $straps straps to dvdd and dvss"

# ----------------------------------------------------------------------------
# Core ring at the converter
# ----------------------------------------------------------------------------

# The analog straps cross the ring's west side on TopMetal1, so both ring
# rails are cut along the converter's west edge. Only 4 um lie between the
# ring and the macro, too little for a Metal5 jumper's return via array.
set cut_low  [$box yMin]
set cut_high [$box yMax]
set cuts 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] || [$shape getTechLayer] ne $top1 || [$shape getWireShapeType] ne "RING" } {
        continue
      }
      if { [$shape getDX] > [$shape getDY] || [$shape xMax] > [$box xMin] || [$shape yMax] <= $cut_low
           || [$shape yMin] >= $cut_high } {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      odb::dbSBox_destroy $shape
      if { $y0 < $cut_low } {
        odb::dbSBox_create $swire $top1 $x0 $y0 $x1 $cut_low RING
      }
      if { $y1 > $cut_high } {
        odb::dbSBox_create $swire $top1 $x0 $cut_high $x1 $y1 RING
      }
      incr cuts
    }
  }
}
puts "Converter ring: $cuts TopMetal1 ring sides cut from [expr { $cut_low / double($dbu) }]\
  to [expr { $cut_high / double($dbu) }] um"

# ----------------------------------------------------------------------------
# Analog straps
# ----------------------------------------------------------------------------

# Each bond pad of the converter span is joined to its pin by a 20 um
# TopMetal1 strap. The strap is a fixed wire of its net, so both routers keep
# it and extraction reads it. Pads and pins are both in pin order, so straps
# that jog further from the centre turn closer to the macro and none cross.
set width [um 20]
set rule  [$block findNonDefaultRule analog_strap]
if { $rule eq "NULL" } {
  set rule [odb::dbTechNonDefaultRule_create $block analog_strap]
}
set strap_rule [odb::dbTechLayerRule_create $rule $top1]
$strap_rule setWidth $width
$strap_rule setSpacing [$top1 getSpacing]

set pads {}
foreach inst [$block getInsts] {
  if { [string match u_pad_adc_* [$inst getName]] } {
    lappend pads [list [[$inst getBBox] yMin] $inst]
  }
}
set pads [lsort -integer -index 0 $pads]
set i 0
foreach entry $pads {
  set pad   [lindex $entry 1]
  set iterm [$pad findITerm pad]
  set net   [$iterm getNet]
  set target ""
  foreach candidate [$net getITerms] {
    if { [$candidate getInst] eq $converter } {
      set target $candidate
    }
  }
  lassign [lindex [pin_boxes $target $top1] 0] pin_x0 pin_y0 pin_x1 pin_y1
  set pad_box [$pad getBBox]
  set pad_y   [expr { ([$pad_box yMin] + [$pad_box yMax]) / 2 }]
  set pin_y   [expr { ($pin_y0 + $pin_y1) / 2 }]
  set turn    [expr { [$pad_box xMax] + [um 20] + abs($i - 4) * [um 30] }]
  set bterm   [$block findBTerm [$net getName]]

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $top1 FIXED $strap_rule
  $encoder addPoint [expr { [$pad_box xMax] - $width / 2 }] $pad_y
  $encoder addITerm $iterm
  $encoder addPoint [$pad_box xMax] $pad_y
  $encoder addBTerm $bterm
  $encoder addPoint $turn $pad_y
  $encoder addPoint $turn $pin_y
  $encoder addPoint [expr { $pin_x1 - $width / 2 }] $pin_y
  $encoder addITerm $target
  $encoder end
  incr i
}
puts "Converter analog: $i TopMetal1 straps from bond pads to pins"

# ----------------------------------------------------------------------------
# Converter span
# ----------------------------------------------------------------------------

# Signal nets stay out of the span between the die edge and the converter, so
# that none passes under or beside the analog straps and bond pads. Routing
# blockages fill it on Metal2 to TopMetal1, 2 um clear of the metal in it.
set clearance [um 2]
set span_low  [[[lindex $pads 0 1] getBBox] yMin]
set span_high [[[lindex $pads end 1] getBBox] yMax]
set span      [list [[$block getDieArea] xMin] $span_low [$box xMin] $span_high]

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# Metal already in the span, as {layer box}, a via on both its layers
set metal {}
foreach entry $pads {
  set pad_box [[lindex $entry 1] getBBox]
  foreach layer [$tech getLayers] {
    lappend metal [list [$layer getName] [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]]
  }
}
# A shape as {layers box}, a via on both its layers
proc metal_entry { shape } {
  if { [$shape isVia] } {
    set via [expr { [$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia] }]
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  } else {
    set layers [list [[$shape getTechLayer] getName]]
  }
  return [list $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}

foreach net [$block getNets] {
  set entries {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      lappend entries [metal_entry $shape]
    }
  }
  # The iterator fills one shape object at each step, so each shape is read
  # before the next step
  if { [$net getWire] ne "NULL" } {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $step] } {
        lappend entries [metal_entry [odb::dbWirePathShape_shape_get $step]]
      }
    }
  }
  foreach entry $entries {
    lassign $entry layers shape_box
    if { [overlaps $shape_box $span] } {
      foreach layer $layers {
        lappend metal [list $layer $shape_box]
      }
    }
  }
}

# Free boxes of an area among obstacles, in horizontal slabs, each box
# carried up while the next slab leaves the same span free
proc free_boxes { area obstacles } {
  lassign $area ax0 ay0 ax1 ay1
  set ys [list $ay0 $ay1]
  foreach obstacle $obstacles {
    foreach y [lmap index {1 3} { lindex $obstacle $index }] {
      if { $y > $ay0 && $y < $ay1 } {
        lappend ys $y
      }
    }
  }
  set ys    [lsort -integer -unique $ys]
  set done  {}
  set open  [dict create]
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set spans {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if { $y0 < $high && $y1 > $low } {
        lappend spans [list $x0 $x1]
      }
    }
    set free {}
    set x $ax0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if { $x0 > $x } {
        lappend free [list $x [expr { min($x0, $ax1) }]]
      }
      set x [expr { max($x, $x1) }]
    }
    if { $x < $ax1 } {
      lappend free [list $x $ax1]
    }
    set next [dict create]
    foreach span $free {
      dict set next $span [expr { [dict exists $open $span] ? [dict get $open $span] : $low }]
    }
    dict for {span bottom} $open {
      if { ![dict exists $next $span] } {
        lappend done [list [lindex $span 0] $bottom [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span bottom} $open {
    lappend done [list [lindex $span 0] $bottom [lindex $span 1] $ay1]
  }
  return $done
}

set blockages 0
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > [$top1 getRoutingLevel] } {
    continue
  }
  set obstacles {}
  foreach entry $metal {
    lassign $entry metal_layer metal_box
    if { $metal_layer eq [$layer getName] } {
      lassign $metal_box x0 y0 x1 y1
      lappend obstacles [list [expr { $x0 - $clearance }] [expr { $y0 - $clearance }] \
                              [expr { $x1 + $clearance }] [expr { $y1 + $clearance }]]
    }
  }
  foreach free [free_boxes $span $obstacles] {
    odb::dbObstruction_create $block $layer {*}$free
    incr blockages
  }
}
puts "Converter span: $blockages routing blockages from the die edge to the converter"
