# ----------------------------------------------------------------------------
# macro_rows.tcl : SRAM rows, bank channel and macro lookup
# ----------------------------------------------------------------------------
source $::env(FLOW_TCL)/units.tcl

# Rows from north to south: name, orientation, macros from west to east
set ::sram_rows {
  N1 R0 {u_obj0 u_obj1}
  N2 MX {u_obj2 u_obj3}
  N3 R0 {u_link u_obj4}
  S1 MX {u_seg0 u_seg1}
  S2 MX {u_rec}
}

# Banks whose slices share the north channel, and all the object banks
set ::channel_banks {u_obj0 u_obj1 u_obj2 u_obj3}
set ::object_banks  {u_obj0 u_obj1 u_obj2 u_obj3 u_obj4}

# The macro whose flat name holds this instance name as one level
proc find_macro { leaf } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    if { [regexp "(^|\[./\])${leaf}(\[./\]|$)" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Macro $leaf matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# Instance path of the module that holds all the object banks
proc bank_scope {} {
  set paths [lmap leaf $::object_banks { split [[find_macro $leaf] getName] . }]
  set scope {}
  foreach part [lindex $paths 0] {
    set next [concat $scope [list $part]]
    foreach path $paths {
      if { [lrange $path 0 [expr { [llength $next] - 1 }]] ne $next } {
        return [join $scope .]
      }
    }
    set scope $next
  }
  return [join $scope .]
}

# Height of the north channel in um. The channel holds the registers of the
# slices of the channel banks, their share of the bank datapath's register
# area, grown by placement repair, at the target utilization, along the
# length of row N1 between its halos. The two halos that face the channel
# are added. The slices' arithmetic spreads from the channel's open ends.
proc channel_height {} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set scope [bank_scope]
  set area  [dict get [unit_areas [list $scope] 1] $scope]
  set share [expr { double([llength $::channel_banks]) / [llength $::object_banks] }]
  set length [expr { 2.0 * $::env(SRAM_HALO) }]
  foreach leaf {u_obj0 u_obj1} {
    set length [expr { $length + [[[find_macro $leaf] getMaster] getWidth] / double($dbu) }]
  }
  set cells [expr { $share * $area * (1.0 + $::env(PLACE_AREA_GROWTH) / 100.0)
                    / ($::env(CORE_TARGET_UTILIZATION) / 100.0) / $length }]
  puts [format "Channel: bank registers %.0f um2 in %s, %.0f um of cells" $area $scope $cells]
  return [expr { $cells + 2.0 * $::env(SRAM_HALO) }]
}
