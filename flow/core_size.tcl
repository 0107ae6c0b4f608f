# ----------------------------------------------------------------------------
# core_size.tcl : square core from cell area and macro stack
# ----------------------------------------------------------------------------
source $::env(FLOW_TCL)/macro_rows.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Standard-cell area of the scan netlist
# ----------------------------------------------------------------------------

# Flops count at their scan twin's area. Buffers are left out, because the
# floorplan step removes the ones that ABC inserted.
set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] } {
    continue
  }
  set name [$master getName]
  if { [string match sg13g2_buf_* $name] } {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if { $twin ne "NULL" && $twin ne $master } {
    set master $twin
    incr flops
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# ----------------------------------------------------------------------------
# Area taken by macros and their halos
# ----------------------------------------------------------------------------
set sram_halo      $::env(SRAM_HALO)
set converter_halo $::env(CONVERTER_HALO)

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

set blocked 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lassign [macro_size $inst] width height
  if { [[$inst getMaster] getName] eq "beauly_adc" } {
    set converter $inst
    set blocked [expr { $blocked + ($width + $converter_halo) * ($height + 2 * $converter_halo) }]
  } else {
    set blocked [expr { $blocked + ($width + 2 * $sram_halo) * ($height + 2 * $sram_halo) }]
  }
}

# ----------------------------------------------------------------------------
# Side from utilization, macro stack and row width
# ----------------------------------------------------------------------------
# Placement repair adds buffers before the utilization is measured, by the
# share that PLACE_AREA_GROWTH gives in percent.
set utilization [expr { $::env(CORE_TARGET_UTILIZATION) / 100.0 }]
set placed_area [expr { $cell_area * (1.0 + $::env(PLACE_AREA_GROWTH) / 100.0) }]
set side_cells  [expr { sqrt($placed_area / $utilization + $blocked) }]

# Each half holds an edge row, a channel, an inner row and the converter's
# half height with its halo.
set channel $::env(CHANNEL_HEIGHT)
lassign [macro_size $converter] converter_width converter_height
set half_stack 0.0
set row_width  0.0
foreach {row orientation leaves} $::sram_rows {
  set row_height($row) 0.0
  set width 0.0
  foreach leaf $leaves {
    lassign [macro_size [find_macro $leaf]] w h
    set row_height($row) [expr { max($row_height($row), $h) }]
    set width [expr { $width + $w }]
  }
  set gap [expr { $row in {N2 S2} ? $::env(NORTH_PAIR_GAP) : 2 * $sram_halo }]
  set width [expr { $width + $gap * ([llength $leaves] - 1) + 2 * $sram_halo }]
  set row_width [expr { max($row_width, $width) }]
}
foreach {edge inner} {N1 N2 S1 S2} {
  set stack [expr { $row_height($edge) + $channel + $row_height($inner) + $converter_halo + $converter_height / 2.0 }]
  set half_stack [expr { max($half_stack, $stack) }]
}
set side_stack [expr { 2.0 * $half_stack }]

# ----------------------------------------------------------------------------
# Die and core boxes on the site grid
# ----------------------------------------------------------------------------

# Core corners fall on a common multiple of site width and row height, so
# that the core is exactly square.
set site    [[$db findMaster sg13g2_inv_1] getSite]
set step_x  [$site getWidth]
set step_y  [$site getHeight]
set quantum $step_y
while { $quantum % $step_x != 0 } {
  incr quantum $step_y
}

proc snap_up { value quantum dbu } {
  return [expr { int(ceil($value * $dbu / double($quantum))) * $quantum }]
}

# The utilization side goes to the nearest step, since rounding it up by as
# much as 30 um took the measured utilization under its 51% floor; the stack
# and the rows are hard minimums and round up.
set core [expr { max(int(round($side_cells * $dbu / double($quantum))) * $quantum, \
                     [snap_up $side_stack $quantum $dbu], [snap_up $row_width $quantum $dbu]) }]
set margin [snap_up [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) + $::env(CORE_PAD_CLEARANCE) }] $quantum $dbu]
set die    [expr { $core + 2 * $margin }]

set ::env(DIE_AREA)  [list 0 0 [expr { $die / double($dbu) }] [expr { $die / double($dbu) }]]
set ::env(CORE_AREA) [list [expr { $margin / double($dbu) }] [expr { $margin / double($dbu) }] \
                           [expr { ($margin + $core) / double($dbu) }] [expr { ($margin + $core) / double($dbu) }]]

puts "Core size: cells [format %.0f $cell_area] um2 ($flops flops at scan area), macros and halos [format %.0f $blocked] um2"
puts "Core size: side from cells [format %.1f $side_cells], stack [format %.1f $side_stack], rows [format %.1f $row_width] um"
puts "Core size: core [expr { $core / double($dbu) }] um, die [expr { $die / double($dbu) }] um"

# ----------------------------------------------------------------------------
# Die-area ceiling
# ----------------------------------------------------------------------------

# The locked limits hold the ceiling as the goal on die_area_um2
set limits [open $::env(PROJECT_DIR)/signoff/beauly_chip.limits.toml]
set ceiling ""
set goal ""
foreach line [split [read $limits] \n] {
  regexp {^\s*figure\s*=\s*"(\w+)"} $line -> goal
  if { $goal eq "die_area_um2" && [regexp {^\s*max\s*=\s*([0-9.]+)} $line -> ceiling] } {
    break
  }
}
close $limits
if { $ceiling eq "" } {
  utl::error FLW 902 "The limits hold no die_area_um2 ceiling."
}
set die_area [expr { pow($die / double($dbu), 2) }]
if { $die_area > $ceiling } {
  utl::error FLW 903 "Die area [format %.0f $die_area] um2 is above the ceiling of [format %.0f $ceiling] um2."
}
puts "Core size: die area [format %.0f $die_area] um2, ceiling [format %.0f $ceiling] um2"
