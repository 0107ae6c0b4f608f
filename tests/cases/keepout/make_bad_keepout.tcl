#!/bin/sh
# ----------------------------------------------------------------------------
# make_bad_keepout.tcl : converter keep-out broken six ways
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] .. bad_input_common.tcl]
lassign [read_good_database make_bad_keepout.tcl 2] good bad

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set box   [[$block findInst u_adc] getBBox]

# keepout_cells: one cell moved 10 um east of the converter
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    $inst setLocation [expr { [$box xMax] + 10 * $dbu }] [expr { [$box yMin] + 100 * $dbu }]
    puts "moved [$inst getName] into the halo"
    break
  }
}

# keepout_routing: a Metal4 wire of a signal net across the converter
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL" } {
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer Metal4] ROUTED
    $encoder addPoint [expr { [$box xMin] + 50 * $dbu }] [expr { [$box yMin] + 300 * $dbu }]
    $encoder addPoint [expr { [$box xMax] + 60 * $dbu }] [expr { [$box yMin] + 300 * $dbu }]

    # keepout_span: the same net on Metal3 between the bond pads and u_adc
    $encoder newPath [$tech findLayer Metal3] ROUTED
    $encoder addPoint [expr { [$box xMin] - 150 * $dbu }] [expr { [$box yMin] + 330 * $dbu }]
    $encoder addPoint [expr { [$box xMin] - 50 * $dbu }] [expr { [$box yMin] + 330 * $dbu }]
    $encoder end
    puts "routed [$net getName] across u_adc and through its span"
    break
  }
}

# keepout_grid_outline: a TopMetal2 stripe of VDD into the converter, away
# from its pins
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer TopMetal2] \
  [expr { [$box xMax] - 100 * $dbu }] [expr { [$box yMin] + 200 * $dbu }] \
  [expr { [$box xMax] + 30 * $dbu }] [expr { [$box yMin] + 205 * $dbu }] STRIPE
puts "added a VDD stripe into u_adc"

# keepout_grid_halo: a Metal5 stripe of VSS in the halo north of it
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [$tech findLayer Metal5] \
  [expr { [$box xMin] + 100 * $dbu }] [expr { [$box yMax] + 10 * $dbu }] \
  [expr { [$box xMin] + 300 * $dbu }] [expr { [$box yMax] + 12 * $dbu }] STRIPE
puts "added a VSS stripe in the halo"

# keepout_strap_dvss: the VSS stubs on dvss removed
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach shape [$swire getWires] {
    if { [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin] } {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "removed $removed VSS shapes over u_adc"

write_db $bad
