#!/bin/sh
# ----------------------------------------------------------------------------
# make_bad_analog_straps.tcl : analog straps broken five ways
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] .. bad_input_common.tcl]
lassign [read_good_database make_bad_analog_straps.tcl 2] good bad

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set top1  [$tech findLayer TopMetal1]
set rule  [[$block findNonDefaultRule analog_strap] getLayerRule $top1]

# Wire rectangles of a net's strap
proc strap_boxes { net } {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $step] } {
      set shape [odb::dbWirePathShape_shape_get $step]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Draws each rectangle again as a fixed path of its own, on the strap's rule
proc redraw { net boxes } {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set half [expr { min($x1 - $x0, $y1 - $y0) / 2 }]
    $encoder newPath $::top1 FIXED $::rule
    if { $x1 - $x0 >= $y1 - $y0 } {
      $encoder addPoint [expr { $x0 + $half }] [expr { $y0 + $half }]
      $encoder addPoint [expr { $x1 - $half }] [expr { $y0 + $half }]
    } else {
      $encoder addPoint [expr { $x0 + $half }] [expr { $y0 + $half }]
      $encoder addPoint [expr { $x0 + $half }] [expr { $y1 - $half }]
    }
  }
  $encoder end
}

# strap_adc_avdd1: the wire removed
odb::dbWire_destroy [[$block findNet adc_avdd1] getWire]
puts "removed the strap of adc_avdd1"

# strap_adc_avdd0: the jog between its pad and pin runs removed. Those runs
# lie 55 um apart, so the two halves do not touch.
set net  [$block findNet adc_avdd0]
set kept {}
foreach box [strap_boxes $net] {
  lassign $box x0 y0 x1 y1
  if { $y1 - $y0 > $x1 - $x0 } {
    puts "cut the strap of adc_avdd0 at x [expr { $x0 / double($dbu) }] um"
  } else {
    lappend kept $box
  }
}
redraw $net $kept

# strap_adc_vcm: the whole strap moved 30 um north, still on its bond pad
# but clear of u_adc/vcm, of its port pin and of adc_refp
set net   [$block findNet adc_vcm]
set shift [expr { 30 * $dbu }]
redraw $net [lmap box [strap_boxes $net] {
  lassign $box x0 y0 x1 y1
  list $x0 [expr { $y0 + $shift }] $x1 [expr { $y1 + $shift }]
}]
puts "moved the strap of adc_vcm 30 um north"

# strap_adc_refn: drawn as special wiring on TopMetal2, as the first layout had it
set net   [$block findNet adc_refn]
set boxes [strap_boxes $net]
odb::dbWire_destroy [$net getWire]
set swire [odb::dbSWire_create $net FIXED]
foreach box $boxes {
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] {*}$box STRIPE
}
puts "drew the strap of adc_refn as special wiring on TopMetal2"

# strap_adc_inb: the VDD ring closed again across its pin run
set pin   [[[$block findInst u_adc] findITerm inb] getBBox]
set ring  ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if { ![$shape isVia] && [$shape getWireShapeType] eq "RING" && [$shape getTechLayer] eq $top1
         && [$shape xMax] < [$pin xMin] && [$shape getDY] > [$shape getDX] } {
      set ring $shape
    }
  }
}
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $top1 [$ring xMin] [expr { [$pin yMin] - 15 * $dbu }] \
  [$ring xMax] [expr { [$pin yMax] + 15 * $dbu }] RING
puts "closed the VDD ring across the strap of adc_inb"

write_db $bad
