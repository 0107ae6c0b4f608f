#!/bin/sh
# ----------------------------------------------------------------------------
# make_bad_clock_tree.tcl : late converter clock and an open SRAM clock
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] .. bad_input_common.tcl]
lassign [read_good_database make_bad_clock_tree.tcl 1] good bad
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# ----------------------------------------------------------------------------
# Delay chain in front of u_adc/clk
# ----------------------------------------------------------------------------
# Twelve delay cells add several ns to this one sink at every corner, so
# clk_core misses both its insertion and its skew limit.
set pin [$block findITerm u_adc/clk]
set net [$pin getNet]
lassign [$pin getAvgXY] found x y
$pin disconnect

for {set stage 0} {$stage < 12} {incr stage} {
  set cell [odb::dbInst_create $block $delay bad_clock_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block bad_clock_net_$stage]
  [$cell findITerm X] connect $net
}
$pin connect $net

# ----------------------------------------------------------------------------
# Open clock pin of one SRAM
# ----------------------------------------------------------------------------
set sram ""
foreach instance [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$instance getMaster] getName]]} {
    set sram [$instance findITerm A_CLK]
    break
  }
}
if {$sram eq ""} {
  puts "make_bad_clock_tree: no single-port SRAM in $good"
  exit 1
}
$sram disconnect

write_db $bad
puts "make_bad_clock_tree: 12 delay cells before u_adc/clk,\
  [[$sram getInst] getName]/A_CLK open, written to $bad"
exit 0
