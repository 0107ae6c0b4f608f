# ----------------------------------------------------------------------------
# strap_clearance.tcl : converter span blockages cut back from the straps
# ----------------------------------------------------------------------------
# Metal change for the layout of the route's end run (flow of 79b2081), whose
# floorplan kept the converter span's routing blockages clear of only the
# last segment of each analog strap: sign-off's routing check counted 34
# shorts of the adc_avdd0 strap against the TopMetal1 blockages over the
# other three. Its finishing step cut every TopMetal1 blockage back to 2 um
# around each strap segment with this proc. flow/converter_straps.tcl now
# keeps every segment clear, so the build no longer calls it.
proc ::strap_clearance { block } {
  set tech  [[ord::get_db] getTech]
  set top1  [$tech findLayer TopMetal1]
  set dbu   [$block getDbUnitsPerMicron]
  set clear [expr { round(2 * $dbu) }]
  set rule  [$block findNonDefaultRule analog_strap]
  if { $rule eq "NULL" } {
    utl::error FLW 913 "No analog_strap rule: the analog straps are missing."
  }
  set half [expr { [[$rule getLayerRule $top1] getWidth] / 2 }]

  # Each segment of the strap from each converter bond pad as a box, bloated
  # by half its width and the clearance
  set keep {}
  foreach pad [$block getInsts] {
    if { ![string match u_pad_adc_* [$pad getName]] } {
      continue
    }
    set net [[$pad findITerm pad] getNet]
    if { [$net getWire] eq "NULL" } {
      utl::error FLW 915 "The analog strap of [$net getName] is missing."
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION } {
        set last {}
      }
      if { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [$decoder getPoint] 0 1]
        if { [llength $last] } {
          lassign $last x0 y0
          lassign $point x1 y1
          set grow [expr { $half + $clear }]
          lappend keep [list [expr { min($x0, $x1) - $grow }] [expr { min($y0, $y1) - $grow }] \
                             [expr { max($x0, $x1) + $grow }] [expr { max($y0, $y1) + $grow }]]
        }
        set last $point
      }
    }
  }
  if { [llength $keep] == 0 } {
    utl::error FLW 914 "The analog straps have no segment."
  }

  # Every TopMetal1 blockage that reaches a kept box is replaced by the parts
  # of it outside all kept boxes
  set cut 0
  set made 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] ne $top1 } {
      continue
    }
    set parts [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach hole $keep {
      set next {}
      foreach part $parts {
        lappend next {*}[box_minus $part $hole]
      }
      set parts $next
    }
    if { [llength $parts] == 1 && [lindex $parts 0] eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      continue
    }
    odb::dbObstruction_destroy $obstruction
    incr cut
    foreach part $parts {
      odb::dbObstruction_create $block $top1 {*}$part
      incr made
    }
  }
  puts "Strap clearance: [llength $keep] strap segments, $cut TopMetal1 blockages cut into $made"
  return $cut
}

# The parts of box A outside box B: up to four boxes, below, above, left and
# right of B
proc ::box_minus { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if { $bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0 } {
    return [list $a]
  }
  set parts {}
  if { $by0 > $ay0 } {
    lappend parts [list $ax0 $ay0 $ax1 $by0]
  }
  if { $by1 < $ay1 } {
    lappend parts [list $ax0 $by1 $ax1 $ay1]
  }
  set y0 [expr { max($ay0, $by0) }]
  set y1 [expr { min($ay1, $by1) }]
  if { $bx0 > $ax0 } {
    lappend parts [list $ax0 $y0 $bx0 $y1]
  }
  if { $bx1 < $ax1 } {
    lappend parts [list $bx1 $y0 $ax1 $y1]
  }
  return $parts
}
