# ----------------------------------------------------------------------------
# converter_registers.tcl : converter pin registers fixed beside its pins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Converter and its halo
# ----------------------------------------------------------------------------
set converter ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "beauly_adc" } {
    set converter $inst
  }
}
if { $converter eq "" } {
  utl::error FLW 901 "converter_registers: no beauly_adc instance"
}
set box [$converter getBBox]

# The halo is the placement blockage that holds the macro. Registers start at
# its east edge, since the digital pins face east.
set halo_edge [$box xMax]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if { [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]
       && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] } {
    set halo_edge [expr { max($halo_edge, [$area xMax]) }]
  }
}

# ----------------------------------------------------------------------------
# Registers at the digital pins
# ----------------------------------------------------------------------------
# Each input pin must be driven by a register and each data pin must end in
# one, with no other cell between them. Hold buffers come later, at the tree.
set registers {}
foreach iterm [$converter getITerms] {
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  if { $net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $pin eq "clk" } {
    continue
  }
  set found {}
  if { [$iterm isInputSignal] } {
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] } {
      lappend found [$driver getInst]
    }
  } else {
    foreach load [$net getITerms] {
      if { $load ne $iterm && [[[$load getInst] getMaster] isSequential]
           && [[$load getMTerm] getName] eq "D" } {
        lappend found [$load getInst]
      }
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 902 "converter_registers: $pin has [llength $found] registers at its pin"
  }
  lassign [$iterm getAvgXY] ok x y
  lappend registers [list $y $pin [lindex $found 0]]
}

# ----------------------------------------------------------------------------
# Fixed placement
# ----------------------------------------------------------------------------
# Each register takes the row at its pin's height, at the first free site east
# of the halo. The registers are fixed before global placement, so the placer
# builds the rest of the front end around them.

# End of the first taken span that x0 to x1 overlaps, or nothing
proc overlap_end { x0 x1 taken } {
  foreach span $taken {
    lassign $span low high
    if { $x0 < $high && $low < $x1 } {
      return $high
    }
  }
  return ""
}

set rows {}
foreach row [$block getRows] {
  set area [$row getBBox]
  if { [$area xMin] <= $halo_edge && [$area xMax] > $halo_edge } {
    lappend rows $row
  }
}

set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} && [[$inst getMaster] getType] ne "BLOCK" } {
    lappend fixed $inst
  }
}

foreach entry [lsort -integer -index 0 $registers] {
  lassign $entry y pin inst
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]

  set best ""
  foreach row $rows {
    set area [$row getBBox]
    set distance [expr { abs([$area yMin] + $height / 2 - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 903 "converter_registers: no row east of the halo at $pin"
  }
  set area [$best getBBox]
  set site [[$best getSite] getWidth]

  # Fixed cells of the row (tap cells) and registers placed already
  set taken {}
  foreach other $fixed {
    set other_box [$other getBBox]
    if { [$other_box yMin] < [$area yMax] && [$other_box yMax] > [$area yMin] } {
      lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
  }

  set x [expr { [$area xMin] + (($halo_edge - [$area xMin] + $site - 1) / $site) * $site }]
  while { [set blocked [overlap_end $x [expr { $x + $width }] $taken]] ne "" } {
    set x [expr { [$area xMin] + (($blocked - [$area xMin] + $site - 1) / $site) * $site }]
  }
  if { $x + $width > [$area xMax] } {
    utl::error FLW 904 "converter_registers: row [$best getName] is full at $pin"
  }

  $inst setOrient [$best getOrient]
  $inst setLocation $x [$area yMin]
  $inst setPlacementStatus FIRM
  lappend fixed $inst
  puts [format "Converter register %-10s %-48s at (%.2f, %.2f) um" $pin [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double([$area yMin]) / $dbu }]]
}
puts "Converter registers: [llength $registers] fixed east of the halo edge at [expr { double($halo_edge) / $dbu }] um"

# ----------------------------------------------------------------------------
# Thinned windows
# ----------------------------------------------------------------------------
# Held thinner during global placement only (flow/scan_stitch.tcl removes them)
foreach {x0 y0 x1 y1 density} $::env(DENSITY_WINDOWS) {
  set window [odb::dbBlockage_create $block [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  $window setMaxDensity $density
  puts "Partial blockage ($x0 $y0 $x1 $y1) um at [$window getMaxDensity]% density"
}
