# ----------------------------------------------------------------------------
# damage.tcl : layout database with one fault in every scan chain
# ----------------------------------------------------------------------------
foreach name { SCAN_DATABASE SCAN_DAMAGED } {
  if { ![info exists ::env($name)] } {
    puts "damage.tcl: $name is not set"
    exit 1
  }
}
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# The scan flop or lockup latch fed by a scan data net, through buffers
proc next_stage { net } {
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if { ($pin eq "SCD" && [string match sg13g2_sdf* $master])
         || ($pin eq "D" && [string match sg13g2_dllrq* $master]) } {
      return $inst
    }
    if { ($pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master])
         || ($pin eq "pad" && $master eq "sg13g2_IOPadIn") } {
      set output [expr { $pin eq "A" ? "X" : "p2c" }]
      set stage [next_stage [[$inst findITerm $output] getNet]]
      if { $stage ne "" } {
        return $stage
      }
    }
  }
  return ""
}

# Flops and lockup latches of a chain in order
proc chain_stages { chain } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set stages {}
  while { [set stage [next_stage $net]] ne "" } {
    lappend stages $stage
    set net [[$stage findITerm Q] getNet]
  }
  return $stages
}

proc chain_flops { chain } {
  set flops {}
  foreach stage [chain_stages $chain] {
    if { [string match sg13g2_sdf* [[$stage getMaster] getName]] } {
      lappend flops $stage
    }
  }
  return $flops
}

# Places a new cell on a flop, so that the database stays legal
proc add_cell { master name beside } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$beside getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Chain 0, tenth flop shifts its own output
# ----------------------------------------------------------------------------
set flop [lindex [chain_flops 0] 9]
set scan_input [$flop findITerm SCD]
$scan_input disconnect
$scan_input connect [[$flop findITerm Q] getNet]
puts "damage.tcl: chain 0, [$flop getName] takes its own Q at SCD"

# ----------------------------------------------------------------------------
# Chain 1, fifth flop clocked on the falling edge
# ----------------------------------------------------------------------------
set flop     [lindex [chain_flops 1] 4]
set clock    [$flop findITerm CLK]
set inverter [add_cell sg13g2_inv_1 damage_clock_inverter $flop]
set inverted [odb::dbNet_create $block damage_clock_inverted]
[$inverter findITerm A] connect [$clock getNet]
[$inverter findITerm Y] connect $inverted
$clock disconnect
$clock connect $inverted
puts "damage.tcl: chain 1, [$flop getName] clocked through an inverter"

# ----------------------------------------------------------------------------
# Chain 2, twentieth flop with its scan enable held low
# ----------------------------------------------------------------------------
set flop   [lindex [chain_flops 2] 19]
set tie    [add_cell sg13g2_tielo damage_scan_enable_tie $flop]
set low    [odb::dbNet_create $block damage_scan_enable_low]
set enable [$flop findITerm SCE]
[$tie findITerm L_LO] connect $low
$enable disconnect
$enable connect $low
puts "damage.tcl: chain 2, [$flop getName] has SCE tied low"

# ----------------------------------------------------------------------------
# Chain 3, first lockup latch gated by the capturing clock
# ----------------------------------------------------------------------------
foreach stage [chain_stages 3] {
  if { [string match sg13g2_dllrq* [[$stage getMaster] getName]] } {
    set latch $stage
    break
  }
}
set capture [next_stage [[$latch findITerm Q] getNet]]
set gate    [$latch findITerm GATE_N]
$gate disconnect
$gate connect [[$capture findITerm CLK] getNet]
puts "damage.tcl: chain 3, [$latch getName] gated by the clock of [$capture getName]"

write_db $::env(SCAN_DAMAGED)
