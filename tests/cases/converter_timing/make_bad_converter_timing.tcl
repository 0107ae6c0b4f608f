#!/bin/sh
# ----------------------------------------------------------------------------
# make_bad_converter_timing.tcl : slow converter output and an open input
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] .. bad_input_common.tcl]
lassign [read_good_database make_bad_converter_timing.tcl 1] good bad
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# ----------------------------------------------------------------------------
# Detour on u_adc/dout_a[5]
# ----------------------------------------------------------------------------
# Six delay cells 1 mm east of the pin, between the pin and its capture
# register, take more than the setup margin of that bit at both corners.
set pin  [$block findITerm {u_adc/dout_a[5]}]
set load [$pin getNet]
lassign [$pin getAvgXY] found x y
$pin disconnect

set net [odb::dbNet_create $block bad_detour_net_0]
$pin connect $net
for {set stage 0} {$stage < 6} {incr stage} {
  set cell [odb::dbInst_create $block $delay bad_detour_$stage]
  $cell setLocation [expr {$x + 1000 * $dbu}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  if {$stage < 5} {
    set net [odb::dbNet_create $block bad_detour_net_[expr {$stage + 1}]]
  } else {
    set net $load
  }
  [$cell findITerm X] connect $net
}

# ----------------------------------------------------------------------------
# Late clock at the capture register of u_adc/dout_b[7]
# ----------------------------------------------------------------------------
# The register is found by following the bit through any hold buffers. Six
# delay cells in front of its clock pin put it well over the skew limit from
# u_adc/clk at both corners.
set net [[$block findITerm {u_adc/dout_b[7]}] getNet]
set register ""
for {set step 0} {$step < 8 && $register eq ""} {incr step} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_adc"} {
      set inst [$iterm getInst]
      break
    }
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    set register $inst
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
if {$register eq ""} {
  puts "make_bad_converter_timing: no capture register behind u_adc/dout_b\[7\]"
  exit 1
}

set clock [$register findITerm CLK]
set tree  [$clock getNet]
lassign [$clock getAvgXY] found x y
$clock disconnect
set net $tree
for {set stage 0} {$stage < 6} {incr stage} {
  set cell [odb::dbInst_create $block $delay bad_clock_$stage]
  $cell setLocation [expr {$x + 20 * $dbu}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block bad_clock_net_$stage]
  [$cell findITerm X] connect $net
}
$clock connect $net

# ----------------------------------------------------------------------------
# Open range_b input
# ----------------------------------------------------------------------------
[$block findITerm u_adc/range_b] disconnect

write_db $bad
puts "make_bad_converter_timing: 6 delay cells after u_adc/dout_a\[5\], 6 before the clock of\
  [$register getName], u_adc/range_b open, written to $bad"
exit 0
