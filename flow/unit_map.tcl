# ----------------------------------------------------------------------------
# unit_map.tcl : placed cells coloured by unit
# ----------------------------------------------------------------------------
source $::env(FLOW_TCL)/units.tcl
read_db $::env(MAP_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tile  [expr { 10 * $dbu }]

# Units and their colours, in data-flow order
set colours {
  u_core.u_frontend       {230  25  75}
  u_core.u_coord          {245 130  48}
  u_core.u_cordic         {255 225  25}
  u_core.u_segbuild       {60  180  75}
  u_core.u_linker.u_queue {70  240 240}
  u_core.u_linker         {0   130 200}
  u_core.u_linker.u_banks {145  30 180}
  u_core.u_finisher       {240  50 230}
  u_core.u_recfifo        {170 110  40}
  u_core.u_outport        {128   0   0}
  u_core.u_ringif         {170 255 195}
  u_core                  {128 128 128}
}
sort_units [dict keys $colours]

# Each tile takes the colour of the unit with the most cell area in it
set columns [expr { [$die dx] / $tile + 1 }]
set rows    [expr { [$die dy] / $tile + 1 }]
foreach inst [array names ::unit_of] {
  set box [$inst getBBox]
  set key "[expr { ([$box xMin] + [$box xMax]) / 2 / $tile }],[expr { ([$box yMin] + [$box yMax]) / 2 / $tile }]"
  dict incr share($key) $::unit_of($inst) [expr { [$box getDX] * [$box getDY] / 1000 }]
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    lappend macros [list [expr { [$box xMin] / $tile }] [expr { [$box yMin] / $tile }] \
                         [expr { [$box xMax] / $tile }] [expr { [$box yMax] / $tile }]]
  }
}

set image [open $::env(MAP_PPM) wb]
puts -nonewline $image "P6 $columns $rows 255\n"
for { set row [expr { $rows - 1 }] } { $row >= 0 } { incr row -1 } {
  set line ""
  for { set column 0 } { $column < $columns } { incr column } {
    set colour {0 0 0}
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if { $column >= $x0 && $column < $x1 && $row >= $y0 && $row < $y1 } {
        set colour {210 210 210}
      }
    }
    if { [info exists share($column,$row)] } {
      set best 0
      dict for {unit area} $share($column,$row) {
        if { $area > $best } {
          set best $area
          set colour [dict get $colours $unit]
        }
      }
    }
    append line [binary format c3 $colour]
  }
  puts -nonewline $image $line
}
close $image
