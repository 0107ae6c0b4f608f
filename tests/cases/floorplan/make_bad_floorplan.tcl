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

# lockup: a lockup latch between the first two flops of chains 0 and 1, which
# share a clock net. Two chains, so that the open scan input above cannot
# hide both.
proc next_flop { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return $inst
    } elseif { [regexp {^sg13g2_(buf|dlygate\w*)_} $master] && [[$iterm getMTerm] getName] eq "A" } {
      return [next_flop [[$inst findITerm X] getNet]]
    }
  }
  return ""
}
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
foreach chain {0 1} {
  set first  [next_flop [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]]
  set second [next_flop [[$first findITerm Q] getNet]]
  if { [[$first findITerm CLK] getNet] ne [[$second findITerm CLK] getNet] } {
    puts "chain $chain starts on two clock nets, no lockup fault"
    continue
  }
  set latch [odb::dbInst_create $block $latch_master bad_lockup_$chain]
  set tie   [odb::dbInst_create $block $tie_master bad_lockup_tie_$chain]
  [$tie findITerm L_HI] connect [odb::dbNet_create $block bad_lockup_reset_$chain]
  [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
  [$latch findITerm GATE_N] connect [[$first findITerm CLK] getNet]
  set scan_data [$second findITerm SCD]
  [$latch findITerm D] connect [$scan_data getNet]
  $scan_data disconnect
  $scan_data connect [odb::dbNet_create $block bad_lockup_q_$chain]
  [$latch findITerm Q] connect [$scan_data getNet]
  lassign [$first getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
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

# converter: u_adc moved back onto the core boundary, so that its body's
# blockage reaches into the routing cell of its east pins
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "beauly_adc" } {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$block getCoreArea] xMin] [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(BAD_ODB)
