# ----------------------------------------------------------------------------
# macros.tcl : converter and SRAM rows, halos and blockages
# ----------------------------------------------------------------------------
source $::env(FLOW_TCL)/macro_rows.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Places a macro with its lower-left corner snapped down to the site grid
proc place_on_grid { inst x y orientation } {
  set core [[ord::get_db_block] getCoreArea]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set x [expr { [$core xMin] + int(($x - [$core xMin]) / [$site getWidth]) * [$site getWidth] }]
  set y [expr { [$core yMin] + int(($y - [$core yMin]) / [$site getHeight]) * [$site getHeight] }]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc width_of { inst } {
  return [[$inst getMaster] getWidth]
}

proc height_of { inst } {
  return [[$inst getMaster] getHeight]
}

set sram_halo      [expr { round($::env(SRAM_HALO) * $dbu) }]
set converter_halo [expr { round($::env(CONVERTER_HALO) * $dbu) }]
set channel        [expr { round($::env(CHANNEL_HEIGHT) * $dbu) }]
set pair_gap       [expr { round($::env(NORTH_PAIR_GAP) * $dbu) }]
set core_width     [expr { [$core xMax] - [$core xMin] }]
set middle         [expr { ([$core yMin] + [$core yMax]) / 2 }]

# ----------------------------------------------------------------------------
# Converter
# ----------------------------------------------------------------------------

# Converter by the west core boundary, at mid-height, digital pins facing east
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "beauly_adc" } {
    set converter $inst
  }
}

# The converter stands the fewest sites east of the core boundary that put
# its body's blockage (below) west of a global-routing cell boundary and its
# east signal pins east of it. With the body in the pins' own cell, that cell
# had no horizontal capacity, and each pin net counted one overflow there (run
# record of global-route capacity, section 1). Routing cells are 7.2 um, 15
# Metal2 pitches, from the die origin (GRT-0023). The supply pins on the east
# edge join the grid, not the router.
set gcell  [expr { round(7.2 * $dbu) }]
set margin [expr { round(0.5 * $dbu) }]
set master [$converter getMaster]
set pin_depth 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape xMin] > 0 } {
        set pin_depth [expr { max($pin_depth, [$master getWidth] - [$shape xMin]) }]
      }
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set converter_x {}
for { set step 0 } { $step * $site_width < $gcell } { incr step } {
  set east [expr { [$core xMin] + $step * $site_width + [$master getWidth] }]
  set boundary [expr { (($east - $pin_depth) / $gcell) * $gcell }]
  if { $east - $pin_depth - $margin <= $boundary } {
    set converter_x [expr { [$core xMin] + $step * $site_width }]
    break
  }
}
if { $converter_x eq {} } {
  utl::error FLW 902 "No converter position puts its east pins in a routing cell of their own."
}
place_on_grid $converter $converter_x [expr { $middle - [height_of $converter] / 2 }] R0
set box [$converter getBBox]
odb::dbBlockage_create $block [$core xMin] [expr { [$box yMin] - $converter_halo }] \
  [expr { [$box xMax] + $converter_halo }] [expr { [$box yMax] + $converter_halo }]

# Routing blockages cover the macro on every layer. Only a pin and a margin
# of 0.5 um around it stay open in the strip along each edge that has pins.
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  set west {}
  set east {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] ne $layer } {
          continue
        }
        if { [$shape xMin] == 0 } {
          lappend west [list [$shape yMin] [$shape yMax] [$shape xMax]]
        } else {
          lappend east [list [$shape yMin] [$shape yMax] [expr { [$master getWidth] - [$shape xMin] }]]
        }
      }
    }
  }
  set west_depth [tcl::mathfunc::max 0 {*}[lmap pin $west { expr { [lindex $pin 2] + $margin } }]]
  set east_depth [tcl::mathfunc::max 0 {*}[lmap pin $east { expr { [lindex $pin 2] + $margin } }]]
  odb::dbObstruction_create $block $layer [expr { [$box xMin] + $west_depth }] [$box yMin] \
    [expr { [$box xMax] - $east_depth }] [$box yMax]
  foreach {pins x0 x1} [list $west [$box xMin] [expr { [$box xMin] + $west_depth }] \
                             $east [expr { [$box xMax] - $east_depth }] [$box xMax]] {
    set y [$box yMin]
    foreach pin [lsort -integer -index 0 $pins] {
      set top [expr { [$box yMin] + [lindex $pin 0] - $margin }]
      if { $top > $y } {
        odb::dbObstruction_create $block $layer $x0 $y $x1 $top
      }
      set y [expr { [$box yMin] + [lindex $pin 1] + $margin }]
    }
    if { $x1 > $x0 && $y < [$box yMax] } {
      odb::dbObstruction_create $block $layer $x0 $y $x1 [$box yMax]
    }
  }
}

# The grid layers are blocked over the halo too, so that the power grid ends
# at its edge. Signals still cross the halo on Metal2 to Metal4.
foreach name {Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $name] [$box xMax] [expr { [$box yMin] - $converter_halo }] \
    [expr { [$box xMax] + $converter_halo }] [expr { [$box yMax] + $converter_halo }]
  foreach {low high} [list [expr { [$box yMin] - $converter_halo }] [$box yMin] [$box yMax] [expr { [$box yMax] + $converter_halo }]] {
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] $low [$box xMax] $high
  }
}

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
foreach {name orientation leaves} $::sram_rows {
  set orientation_of($name) $orientation
  set members($name) [lmap leaf $leaves { find_macro $leaf }]
  set height($name) [tcl::mathfunc::max {*}[lmap inst $members($name) { height_of $inst }]]
}

# Edge rows abut the core, inner rows stand one channel inside them
set bottom(N1) [expr { [$core yMax] - $height(N1) }]
set bottom(N2) [expr { $bottom(N1) - $channel - $height(N2) }]
set bottom(S1) [$core yMin]
set bottom(S2) [expr { [$core yMin] + $height(S1) + $channel }]

# Rows are centred, except that u_rec closes S2 at the east end
foreach name {N1 N2 S1 S2} {
  set gap [expr { $name in {N2 S2} ? $pair_gap : 2 * $sram_halo }]
  set length [expr { $gap * ([llength $members($name)] - 1) }]
  foreach inst $members($name) {
    incr length [width_of $inst]
  }
  set x [expr { [$core xMin] + ($core_width - $length) / 2 }]
  if { $name eq "S2" } {
    set x [expr { [$core xMax] - $length }]
  }
  foreach inst $members($name) {
    place_on_grid $inst $x $bottom($name) $orientation_of($name)
    set x [expr { $x + [width_of $inst] + $gap }]
  }
}

# u_link stands in the middle band under N2, pins down toward the linker
# control, which the placer puts beside it.
set link [find_macro u_link]
place_on_grid $link [expr { [$core xMin] + 0.62 * $core_width - [width_of $link] / 2 }] \
  [expr { $bottom(N2) - 2 * $sram_halo - [height_of $link] }] R0

# ----------------------------------------------------------------------------
# SRAM halos
# ----------------------------------------------------------------------------
foreach inst [concat $members(N1) $members(N2) $members(S2) $members(S1) $link] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$box xMin] - $sram_halo, [$core xMin]) }] [expr { max([$box yMin] - $sram_halo, [$core yMin]) }] \
    [expr { min([$box xMax] + $sram_halo, [$core xMax]) }] [expr { min([$box yMax] + $sram_halo, [$core yMax]) }]
}

# ----------------------------------------------------------------------------
# Pocket north of the converter
# ----------------------------------------------------------------------------
# Cells between the converter and N2 were joined to cells south of the
# converter, and their nets, counted straight through it by the placer, had
# to be routed round its east edge. The pocket is blocked instead.
set adc [$converter getBBox]
odb::dbBlockage_create $block [$core xMin] [expr { [$adc yMax] + $converter_halo }] \
  [expr { [$adc xMax] + $converter_halo }] [expr { $bottom(N2) - $sram_halo }]
