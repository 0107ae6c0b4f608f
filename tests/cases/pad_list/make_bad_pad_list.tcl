#!/bin/sh
# ----------------------------------------------------------------------------
# make_bad_pad_list.tcl : pads swapped and a bond pad lost
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] .. bad_input_common.tcl]
lassign [read_good_database make_bad_pad_list.tcl 2] good bad
set block [ord::get_db_block]

# Swaps the places of two instances
proc swap { first second } {
  set block [ord::get_db_block]
  set a [$block findInst $first]
  set b [$block findInst $second]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  foreach inst [list $a $b] {
    $inst setPlacementStatus PLACED
  }
  $a setLocation $bx $by
  $b setLocation $ax $ay
  foreach inst [list $a $b] {
    $inst setPlacementStatus FIRM
  }
  puts "swapped $first and $second"
}

# pad_order_north: two ring inputs with their bond pads
swap u_pad_ring_sdi u_pad_ring_load
swap IO_BOND_u_pad_ring_sdi IO_BOND_u_pad_ring_load

# pad_order_west: two bond pads of the converter span
swap u_pad_adc_ina u_pad_adc_refp

# pad_cells: a board output on a weaker pad of the same pins
[$block findInst u_pad_out_data_9] swapMaster [[ord::get_db] findMaster sg13g2_IOPadOut4mA]
puts "u_pad_out_data_9 on sg13g2_IOPadOut4mA"

# pad_supplies: an input pad's I/O supply pin left open
[[$block findInst u_pad_stage_gate] findITerm iovdd] disconnect
puts "u_pad_stage_gate/iovdd disconnected"

# pad_count: one ring pad without its bond pad
odb::dbInst_destroy [$block findInst IO_BOND_u_pad_test_mode]
puts "removed IO_BOND_u_pad_test_mode"

write_db $bad
