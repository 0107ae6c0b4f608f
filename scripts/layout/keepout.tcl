#!/bin/sh
# ----------------------------------------------------------------------------
# keepout.tcl : converter halo, routing and grid keep-out
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] check_database.tcl]
set database [check_arguments "keepout.tcl DATABASE.odb"]
read_checked_database $database keepout_read

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set halo_width 40

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box_of { shape } {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc grow { box margin } {
  lassign $box x0 y0 x1 y1
  return [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
}

# Wire and special wire shapes of a net as {layer box}, with no layer for a via
proc shapes_of { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $step] } {
        set shape [odb::dbWirePathShape_shape_get $step]
        lappend shapes [list [expr { [$shape isVia] ? "" : [[$shape getTechLayer] getName] }] [box_of $shape]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      lappend shapes [list [expr { [$shape isVia] ? "" : [[$shape getTechLayer] getName] }] [box_of $shape]]
    }
  }
  return $shapes
}

proc place_of { net layer box } {
  return "$net on [expr { $layer eq {} ? {a via} : $layer }] at [format %.2f [expr { [lindex $box 0] / double($::dbu) }]]\
    [format %.2f [expr { [lindex $box 1] / double($::dbu) }]]"
}

# ----------------------------------------------------------------------------
# Converter outline, halo and pins
# ----------------------------------------------------------------------------
set converter [$block findInst u_adc]
if { $converter eq "NULL" || [[$converter getMaster] getName] ne "beauly_adc" } {
  puts "FAIL keepout_read no instance u_adc of beauly_adc in $database"
  exit 1
}
set outline [box_of [$converter getBBox]]

# The converter's west edge is within one routing cell of the core boundary,
# and the core ring outside the core is no part of the halo.
lassign [grow $outline [expr { $halo_width * $dbu }]] x0 y0 x1 y1
set core [$block getCoreArea]
set halo [list [expr { max($x0, [$core xMin]) }] [expr { max($y0, [$core yMin]) }] \
               [expr { min($x1, [$core xMax]) }] [expr { min($y1, [$core yMax]) }]]

# The LEF opens its blockage 0.5 um around each pin, so a wire that lands on
# a pin may use that margin too.
foreach iterm [$converter getITerms] {
  if { [$iterm getNet] ne "NULL" } {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend pins([[$iterm getNet] getName]) [list [$layer getName] [grow [box_of $box] [expr { round(0.5 * $dbu) }]]]
    }
  }
}

# True when the part of a shape over the outline lies on a pin of its own
# net. A via is judged by its outline on any layer of the pin.
proc on_own_pin { net layer box } {
  global pins outline
  lassign $box x0 y0 x1 y1
  lassign $outline ox0 oy0 ox1 oy1
  if { ![info exists pins($net)] } {
    return 0
  }
  foreach entry $pins($net) {
    lassign $entry pin_layer pin_box
    lassign $pin_box px0 py0 px1 py1
    if { ($layer eq "" || $layer eq $pin_layer) && max($x0, $ox0) >= $px0 && max($y0, $oy0) >= $py0
         && min($x1, $ox1) <= $px1 && min($y1, $oy1) <= $py1 } {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Standard cells in the halo
# ----------------------------------------------------------------------------

# Every instance but pads, bond pads and macros counts, fill cells included
set intruders {}
set examined  0
foreach inst [$block getInsts] {
  if { [regexp {^(BLOCK|PAD|COVER)} [[$inst getMaster] getType]] } {
    continue
  }
  incr examined
  if { [overlap [box_of [$inst getBBox]] $halo] } {
    lappend intruders [$inst getName]
  }
}
report keepout_cells [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] of $examined standard cells within $halo_width um of u_adc, limit 0" $intruders

# ----------------------------------------------------------------------------
# Wires over the converter
# ----------------------------------------------------------------------------

# Every net but the core supply, by its wires and special wires. A shape
# that reaches over the outline must end on a pin of its own net.
set routed  0
set landed  0
set crossed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { $name in {VDD VSS} } {
    continue
  }
  incr routed [expr { [$net getWire] ne "NULL" }]
  foreach shape [shapes_of $net] {
    lassign $shape layer box
    if { ![overlap $box $outline] } {
      continue
    } elseif { [on_own_pin $name $layer $box] } {
      incr landed
    } else {
      lappend crossed [place_of $name $layer $box]
    }
  }
}
report keepout_routing [expr { [llength $crossed] == 0 }] \
  "[llength $crossed] wire shapes over u_adc off its own pins, limit 0 ($landed land on its pins,\
   $routed routed signal nets)" $crossed

# ----------------------------------------------------------------------------
# Wires in the converter span
# ----------------------------------------------------------------------------

# Between the die edge and the converter, across its bond pads, only the
# analog nets of those pads may run.
set span_pads {}
foreach inst [$block getInsts] {
  if { [string match u_pad_adc_* [$inst getName]] } {
    lappend span_pads $inst
  }
}
set in_span {}
if { [llength $span_pads] } {
  set analog {}
  foreach pad $span_pads {
    set iterm [$pad findITerm pad]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend analog [[$iterm getNet] getName]
    }
  }
  set span [list [[$block getDieArea] xMin] [tcl::mathfunc::min {*}[lmap pad $span_pads { [$pad getBBox] yMin }]] \
                 [lindex $outline 0] [tcl::mathfunc::max {*}[lmap pad $span_pads { [$pad getBBox] yMax }]]]
  foreach net [$block getNets] {
    if { [$net getWire] eq "NULL" || [$net getName] in $analog } {
      continue
    }
    foreach shape [shapes_of $net] {
      lassign $shape layer box
      if { [overlap $box $span] } {
        lappend in_span [place_of [$net getName] $layer $box]
      }
    }
  }
}
report keepout_span [expr { [llength $span_pads] && [llength $in_span] == 0 }] \
  "[llength $in_span] wire shapes of other nets between the die edge and u_adc across its\
   [llength $span_pads] bond pads, limit 0" $in_span

# ----------------------------------------------------------------------------
# Supply grid at the converter
# ----------------------------------------------------------------------------

# Inside the outline only the stubs on dvdd and dvss may appear. In the halo
# the stripe layers may carry only the straps, which run level with those
# pins. Metal1 rails end at the SRAM halo width, so they are counted apart.
foreach pin {dvdd dvss} {
  set iterm [$converter findITerm $pin]
  set supply($pin) [expr { [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName] }]
  set band($pin)   [list [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]]
  set stubs($pin)  0
}
set inner {}
set stray {}
set rails 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "FAIL keepout_read no net $name in $database"
    exit 1
  }
  foreach shape [shapes_of $net] {
    lassign $shape layer box
    if { ![overlap $box $halo] } {
      continue
    } elseif { [overlap $box $outline] } {
      if { ![on_own_pin $name $layer $box] } {
        lappend inner [place_of $name $layer $box]
      }
      foreach pin {dvdd dvss} {
        if { $supply($pin) eq $name && [on_own_pin $name $layer $box] } {
          incr stubs($pin)
        }
      }
    } elseif { $layer eq "Metal1" } {
      incr rails
    } else {
      set strap 0
      foreach pin {dvdd dvss} {
        lassign $band($pin) low high
        if { $supply($pin) eq $name && [lindex $box 1] >= $low && [lindex $box 3] <= $high } {
          set strap 1
        }
      }
      if { !$strap } {
        lappend stray [place_of $name $layer $box]
      }
    }
  }
}
report keepout_grid_outline [expr { [llength $inner] == 0 }] \
  "[llength $inner] supply shapes inside u_adc besides the stubs on its pins, limit 0" $inner
report keepout_grid_halo [expr { [llength $stray] == 0 }] \
  "[llength $stray] stripe shapes in the halo off the dvdd and dvss straps, limit 0,\
   $rails Metal1 rail pieces in the halo" $stray
foreach pin {dvdd dvss} {
  report keepout_strap_$pin [expr { $stubs($pin) > 0 }] \
    "$stubs($pin) grid shapes of $supply($pin) land on u_adc/$pin, at least 1"
}

if { $failures } {
  puts "keepout: $failures of 7 items fail on $database"
  exit 1
}
puts "keepout: every item passes on $database"
