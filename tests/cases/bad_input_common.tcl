# ----------------------------------------------------------------------------
# bad_input_common.tcl : arguments and good database of a generator
# ----------------------------------------------------------------------------

# Loads GOOD.odb and returns the pair GOOD.odb BAD.odb. A wrong argument
# count prints the usage and exits with usage_status.
proc read_good_database { generator usage_status } {
  set arguments [split [string trim [expr {[info exists ::env(LAYOUT_ARGS)] ? $::env(LAYOUT_ARGS) : ""}]] \n]
  if {[llength $arguments] != 2} {
    puts "usage: $generator GOOD.odb BAD.odb"
    exit $usage_status
  }
  read_db [lindex $arguments 0]
  return $arguments
}
