#!/bin/sh
# ----------------------------------------------------------------------------
# views.tcl : hand-off netlists and abstract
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

# ----------------------------------------------------------------------------
# Physical-only masters
# ----------------------------------------------------------------------------
# Fill, decap, antenna, tap and end cells, pad fillers, corners and bond pads
# take no part in the logic. The types are those of the kit's LEF.
set physical_types {COVER* RING PAD_SPACER CORE_SPACER CORE_FEEDTHROUGH CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach type $physical_types {
      if {[string match $type [$master getType]]} {
        lappend physical [$master getName]
        break
      }
    }
  }
}

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}

# ----------------------------------------------------------------------------
# Netlists and abstract
# ----------------------------------------------------------------------------
write_verilog -remove_cells $physical $folder/beauly_chip.v
write_verilog -include_pwr_gnd $folder/beauly_chip_physical.v
write_abstract_lef -bloat_occupied_layers $folder/beauly_chip.lef

foreach file {beauly_chip.v beauly_chip_physical.v beauly_chip.lef} {
  if {![file exists $folder/$file] || [file size $folder/$file] == 0} {
    puts "FAIL views empty $folder/$file"
    exit 1
  }
  puts "PASS views $file"
}
set removed [lmap {name count} [dict get $counts] {format "%s %d" $name $count}]
puts "views: beauly_chip.v leaves out [tcl::mathop::+ 0 {*}[dict values $counts]] physical-only instances\
  ([join $removed {, }])"
exit 0
