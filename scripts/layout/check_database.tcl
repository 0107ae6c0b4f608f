# ----------------------------------------------------------------------------
# check_database.tcl : arguments, database and items of a layout check
# ----------------------------------------------------------------------------

# Returns the check's arguments, or prints the usage and exits with 2 when
# their count is not the usage's
proc check_arguments { usage } {
  set arguments [split [string trim [expr { [info exists ::env(LAYOUT_ARGS)] ? $::env(LAYOUT_ARGS) : "" }]] \n]
  if { [llength $arguments] != [llength [lrange $usage 1 end]] } {
    puts "usage: $usage"
    exit 2
  }
  return $arguments
}

# A database that cannot be read fails the check's read item
proc read_checked_database { database item } {
  if { ![file readable $database] || [catch { read_db $database }] } {
    puts "FAIL $item cannot read $database"
    exit 1
  }
}

# One PASS or FAIL line per item, with up to five examples
set failures 0
proc report { name passed text {examples {}} } {
  global failures
  if { [llength $examples] } {
    append text ", first: [join [lrange $examples 0 4] {, }]"
  }
  puts "[expr { $passed ? {PASS} : {FAIL} }] $name $text"
  incr failures [expr { !$passed }]
}

# Database units to um, once the check has set dbu
proc um { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}
