# ----------------------------------------------------------------------------
# macro_rows.tcl : SRAM rows and macro lookup by name
# ----------------------------------------------------------------------------

# Rows from north to south: name, orientation, macros from west to east
set ::sram_rows {
  N1 R0 {u_obj0 u_obj1}
  N2 MX {u_obj2 u_obj3}
  S2 R0 {u_obj4 u_rec}
  S1 MX {u_seg0 u_seg1}
}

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
