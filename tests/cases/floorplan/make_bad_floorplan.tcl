# ----------------------------------------------------------------------------
# make_bad_floorplan.tcl : placed design with one fault per floorplan target
# ----------------------------------------------------------------------------

# Generates the bad input of the floorplan check from the placed database.
# Each fault below must show in the check's report under the name listed in
# bad_floorplan.expected.
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# orientation: u_obj2 turned so that its pins face the north edge
foreach inst [$block getInsts] {
  if { [regexp {(^|[./])u_obj2([./]|$)} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# keepout: one cell moved into the converter's halo
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "beauly_adc" } {
    set converter [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    $inst setLocation [expr { [$converter xMax] + 10 * $dbu }] [$converter yMin]
    break
  }
}

# chain: one scan data input inside a chain left open
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]] } {
    [$inst findITerm SCD] disconnect
    break
  }
}

# pin_side: the scan_en pin moved to the north edge
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set rect [list [$box xMin] [expr { [[$block getDieArea] yMax] - 100 * $dbu }] [$box xMax] \
  [expr { [[$block getDieArea] yMax] - 30 * $dbu }]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm scan_en]]
odb::dbBox_create $pin $layer {*}$rect
$pin setPlacementStatus FIRM

write_db $::env(BAD_ODB)
