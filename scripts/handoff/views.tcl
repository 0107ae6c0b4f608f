#!/bin/sh
# ----------------------------------------------------------------------------
# views.tcl : hand-off netlist, abstract and mode constraints
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set arguments [split [string trim [expr {[info exists ::env(LAYOUT_ARGS)] ? $::env(LAYOUT_ARGS) : ""}]] \n]
if {[llength $arguments] != 2} {
  puts "FAIL views usage: views.tcl DATABASE FOLDER"
  exit 1
}
lassign $arguments database folder
if {![file readable $database]} {
  puts "FAIL views cannot read $database"
  exit 1
}
file mkdir $folder
read_db $database

# Netlist and abstract
write_verilog $folder/beauly_chip.v
write_abstract_lef -bloat_occupied_layers $folder/beauly_chip.lef

foreach file {beauly_chip.v beauly_chip.lef} {
  if {![file exists $folder/$file] || [file size $folder/$file] == 0} {
    puts "FAIL views empty $folder/$file"
    exit 1
  }
  puts "PASS views $file"
}
exit 0
