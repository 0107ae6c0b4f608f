# ----------------------------------------------------------------------------
# route_wires.tcl : signal nets whose wires are not FIXED
# ----------------------------------------------------------------------------
# The converter straps are drawn FIXED in the floorplan; any other wire on a
# signal net before detailed routing is a global route's leftover. A wire's
# type is read from its first path.
proc ::loose_wire_nets { block } {
  set loose {}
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
          lappend loose $net
        }
        break
      }
    }
  }
  return $loose
}
