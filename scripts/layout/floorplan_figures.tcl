#!/bin/sh
# ----------------------------------------------------------------------------
# floorplan_figures.tcl : starting utilization, square and core-limited die
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] check_database.tcl]
lassign [check_arguments "floorplan_figures.tcl PLACED.odb flow/floorplan.mk"] database settings_file
read_checked_database $database fp_read

# Flow settings
if { [catch { open $settings_file } channel] } {
  puts "FAIL fp_read cannot read $settings_file"
  exit 1
}
foreach line [split [read $channel] \n] {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(\S+)} $line -> name value] } {
    set setting($name) $value
  }
}
close $channel
foreach name {CORE_TARGET_UTILIZATION CORE_PAD_CLEARANCE SRAM_HALO CONVERTER_HALO} {
  if { ![info exists setting($name)] } {
    puts "FAIL fp_read $settings_file sets no $name"
    exit 1
  }
}

set target   53.0
set window   2.0
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]

# ----------------------------------------------------------------------------
# Utilization of the free rows
# ----------------------------------------------------------------------------

# Cells are every standard cell but fill, so tie cells, clock buffers and
# repair buffers count. Free rows are the rows less their parts under a macro
# grown by its halo or under a hard placement blockage.
set cells 0.0
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if { [$master isCore] && ![$master isFiller] } {
    set cells [expr { $cells + double([$master getWidth]) * [$master getHeight] }]
  } elseif { [$master getType] eq "BLOCK" } {
    set halo [expr { [$master getName] eq "beauly_adc" ? $setting(CONVERTER_HALO) : $setting(SRAM_HALO) }]
    set halo [expr { round($halo * $dbu) }]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
                           [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if { $x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1 } {
      lappend spans [list [expr { max($x0, [$box xMin]) }] [expr { min($x1, [$box xMax]) }]]
    }
  }
  set free  [expr { [$box xMax] - [$box xMin] }]
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if { $x1 > max($x0, $reach) } {
      incr free [expr { max($x0, $reach) - $x1 }]
      set reach $x1
    }
  }
  set rows [expr { $rows + double($free) * [$box dy] }]
}
if { $rows <= 0 } {
  puts "FAIL fp_read $database has no free rows"
  exit 1
}
set utilization [expr { 100.0 * $cells / $rows }]

report fp_target [expr { $setting(CORE_TARGET_UTILIZATION) == $target }] \
  "the flow sizes the core for CORE_TARGET_UTILIZATION = $setting(CORE_TARGET_UTILIZATION)%, target [format %g $target]%"
report fp_utilization [expr { abs($utilization - $target) <= $window }] \
  [format "%.1f%% of the free rows (%.3f mm2 of cells over %.3f mm2), target %g +- %g%%" \
    $utilization [expr { $cells / $dbu / $dbu / 1e6 }] [expr { $rows / $dbu / $dbu / 1e6 }] $target $window]

# ----------------------------------------------------------------------------
# Square die and core
# ----------------------------------------------------------------------------
set die_side [$die dx]
report fp_square [expr { [$die dx] == [$die dy] && [$core dx] == [$core dy] }] \
  "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# ----------------------------------------------------------------------------
# Core-limited die
# ----------------------------------------------------------------------------

# The die follows from the core when every margin is the pad ring's depth
# (die edge to the inner edge of a corner cell) plus the core ring
# clearance, rounded up to a length that holds whole sites and whole rows.
set site    [[lindex [$block getRows] 0] getSite]
set quantum [$site getHeight]
while { $quantum % [$site getWidth] } {
  incr quantum [$site getHeight]
}
set depth   0
set corners 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "PAD_SPACER" && [string match *Corner* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set depth [expr { max($depth, min([$box xMax] - [$die xMin], [$die xMax] - [$box xMin])) }]
    incr corners
  }
}
set margins [list [expr { [$core xMin] - [$die xMin] }] [expr { [$core yMin] - [$die yMin] }] \
                  [expr { [$die xMax] - [$core xMax] }] [expr { [$die yMax] - [$core yMax] }]]
set margin  [lindex $margins 0]
set least   [expr { $depth + round($setting(CORE_PAD_CLEARANCE) * $dbu) }]
report fp_die_from_core \
  [expr { $corners == 4 && [lsort -unique $margins] eq $margin && $margin >= $least && $margin < $least + $quantum }] \
  "margins [join [lmap value $margins { um $value }] /] um (west/south/east/north), pad ring [um $depth] um\
   and clearance $setting(CORE_PAD_CLEARANCE) um rounded up to [um $quantum] um, $corners corner cells"

# Length that each edge's pads need between its corners: the pad cells
# along the edge, and on the west the converter's bond pads at their pitch
foreach side {north east south west} {
  set length($side) 0
  set count($side)  0
}
set span {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set box  [$inst getBBox]
  if { [string match u_pad_adc_* [$inst getName]] } {
    lappend span [$box yMin]
  } elseif { [string match PAD* $type] && $type ne "PAD_SPACER" } {
    set distances [list north [expr { [$die yMax] - [$box yMax] }] east [expr { [$die xMax] - [$box xMax] }] \
                        south [expr { [$box yMin] - [$die yMin] }] west [expr { [$box xMin] - [$die xMin] }]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    incr length($side) [expr { $side in {north south} ? [$box getDX] : [$box getDY] }]
    incr count($side)
  }
}
if { [llength $span] > 1 } {
  set span [lsort -integer $span]
  incr length(west) [expr { ([lindex $span end] - [lindex $span 0]) * [llength $span] / ([llength $span] - 1) }]
  incr count(west) [llength $span]
}
set widest [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get length]] 0]
set needed [expr { $length($widest) + 2 * $depth }]
report fp_core_limited [expr { $needed < $die_side }] \
  "the pads need a side of [um $needed] um ($count($widest) pads on the $widest edge), the die side is [um $die_side] um"

if { $failures } {
  puts "floorplan_figures: $failures of 5 items fail on $database"
  exit 1
}
puts "floorplan_figures: every item passes on $database"
