# ----------------------------------------------------------------------------
# pre_detail_route.tcl : guides for the detailed router
# ----------------------------------------------------------------------------
# The global-route stage removes its own route wires before it saves
# (flow/post_global_route.tcl). Any wire left that is not FIXED would be taken
# by the router as routing to repair, so the hook stops on one.
set block [ord::get_db_block]
set loose 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION } {
      if { [$decoder getWireType] ne "FIXED" } {
        incr loose
      }
      break
    }
  }
}
if { $loose } {
  utl::error FLW 910 "$loose nets carry wires that are not FIXED before detailed routing."
}
source $::env(FLOW_TCL)/read_guides.tcl
