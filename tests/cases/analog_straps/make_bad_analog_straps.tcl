#!/bin/sh
# ----------------------------------------------------------------------------
# make_bad_analog_straps.tcl : analog straps broken three ways
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] .. bad_input_common.tcl]
lassign [read_good_database make_bad_analog_straps.tcl 2] good bad

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# strap_adc_avdd1: every special wire removed
set net [$block findNet adc_avdd1]
foreach swire [$net getSWires] {
  odb::dbSWire_destroy $swire
}
puts "removed the strap of adc_avdd1"

# strap_adc_avdd0: the jog between its pad and pin runs removed. Those runs
# lie 55 um apart, so the two halves do not touch.
foreach swire [[$block findNet adc_avdd0] getSWires] {
  foreach shape [$swire getWires] {
    if { [$shape getDY] > [$shape getDX] } {
      puts "cut the strap of adc_avdd0 at x [expr { [$shape xMin] / double($dbu) }] um"
      odb::dbSBox_destroy $shape
    }
  }
}

# strap_adc_vcm: the whole strap moved 30 um north, still on its bond pad
# but clear of u_adc/vcm and of adc_refp
set shift [expr { 30 * $dbu }]
foreach swire [[$block findNet adc_vcm] getSWires] {
  foreach shape [$swire getWires] {
    set layer [$shape getTechLayer]
    set box   [list [$shape xMin] [expr { [$shape yMin] + $shift }] [$shape xMax] [expr { [$shape yMax] + $shift }]]
    set type  [$shape getWireShapeType]
    odb::dbSBox_destroy $shape
    odb::dbSBox_create $swire $layer {*}$box $type
  }
}
puts "moved the strap of adc_vcm 30 um north"

write_db $bad
