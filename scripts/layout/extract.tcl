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

# adjust_rc scales the extracted values each time, not the last scaled ones
source [file join [file dirname [info script]] rc_corners.tcl]
foreach {corner factor} $rc_corners {
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $folder/$corner.spef
  if {[file size $folder/$corner.spef] == 0} {
    puts "FAIL extract empty $folder/$corner.spef"
    exit 1
  }
  puts "PASS extract $corner.spef, wires scaled by $factor, $routed routed nets"
}
exit 0
