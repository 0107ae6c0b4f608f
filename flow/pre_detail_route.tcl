# ----------------------------------------------------------------------------
# pre_detail_route.tcl : clean global routes for the detailed router
# ----------------------------------------------------------------------------
# The global-route stage's database holds most global routes as wires along
# the routing cells' centres, between the tracks. A global route alone leaves
# none, so a later step of the stage writes them, most likely the antenna
# repair and check, which measure wires. The detailed router took them as its
# own routing to repair and stopped with DRT-1231, so they are removed. Only
# the converter straps, drawn FIXED in the floorplan, are kept.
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

# The saved database also reads as unrouted to grt::have_routes, so the
# stage's guide file is read back.
if { ![grt::have_routes] } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  read_guides $::env(RESULTS_DIR)/route.guide
}
