#!/bin/sh
# ----------------------------------------------------------------------------
# extract.tcl : routed chip parasitics, one SPEF per corner
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set arguments [split [string trim [expr {[info exists ::env(LAYOUT_ARGS)] ? $::env(LAYOUT_ARGS) : ""}]] \n]
if {[llength $arguments] != 2} {
  puts "FAIL extract usage: extract.tcl DATABASE FOLDER"
  exit 1
}
lassign $arguments database folder
if {![file readable $database]} {
  puts "FAIL extract cannot read $database"
  exit 1
}
file mkdir $folder

# ----------------------------------------------------------------------------
# Routed wires
# ----------------------------------------------------------------------------
read_db $database

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "FAIL extract $database holds no routed signal wire"
  exit 1
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The kit's rules describe the typical process only. The slow and fast files
# scale every resistance and capacitance by 11% up and down, the spread of
# the RC corners that sign-off takes about nominal. adjust_rc scales the
# extracted values each time, not the last scaled ones.
set corners {
  typ  1.00
  slow 1.11
  fast 0.89
}
foreach {corner factor} $corners {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $folder/$corner.spef
  if {[file size $folder/$corner.spef] == 0} {
    puts "FAIL extract empty $folder/$corner.spef"
    exit 1
  }
  puts "PASS extract $corner.spef, wires scaled by $factor, $routed routed nets"
}
exit 0
