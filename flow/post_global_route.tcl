# ----------------------------------------------------------------------------
# post_global_route.tcl : the global-route stage's database without route wires
# ----------------------------------------------------------------------------
# By the end of the stage the database holds most global routes as wires
# along the routing cells' centres, between the tracks. A global route alone
# leaves none, so a later step of the stage writes them, most likely the
# antenna repair and check, which measure wires. The detailed router took
# them as its own routing to repair and stopped with DRT-1231 (run record of
# global-route capacity, section 8), so they are removed here, after the
# stage has written its guides and before it writes its database. Only the
# converter straps, drawn FIXED in the floorplan, are kept.
set block [ord::get_db_block]
set removed 0
set kept 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set fixed 0
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION } {
      set fixed [expr { [$decoder getWireType] eq "FIXED" }]
      break
    }
  }
  if { $fixed } {
    incr kept
  } else {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "Global-route wires removed from $removed nets, fixed wires kept on $kept nets"
