# ----------------------------------------------------------------------------
# pad_ring.tcl : pad ring by edge and the converter's bond pads
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pad order by edge
# ----------------------------------------------------------------------------

# North and south run west to east, east and west run south to north
set north {
  u_pad_vdd_0 u_pad_vss_0
  u_pad_clk_ring u_pad_ring_sdi u_pad_ring_load u_pad_ring_sdo
  u_pad_iovdd_0 u_pad_iovss_0
  u_pad_stage_index u_pad_stage_gate u_pad_rst_n u_pad_status_active u_pad_status_error
  u_pad_vdd_1 u_pad_vss_1
}
set east {
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
  u_pad_iovdd_1 u_pad_clk_out u_pad_iovss_1
  u_pad_out_data_8 u_pad_out_data_9 u_pad_out_data_10 u_pad_out_data_11
  u_pad_out_data_12 u_pad_out_data_13 u_pad_out_data_14 u_pad_out_data_15
  u_pad_out_valid u_pad_out_ready
}
set south {
  u_pad_vdd_2 u_pad_vss_2
  u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3
  u_pad_iovdd_2 u_pad_iovss_2
  u_pad_scan_en u_pad_test_mode
  u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3
  u_pad_vdd_3 u_pad_vss_3
}
set west_below {u_pad_iovdd_3 u_pad_iovss_3 u_pad_vdd_4 u_pad_vss_4}
set west_above {u_pad_clk_core u_pad_vdd_5 u_pad_vss_5}

# Converter bond pads follow its analog pins up the west edge
set converter_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "beauly_adc" } {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "ANALOG" } {
      lappend converter_pins [list [[$mterm getBBox] yMin] [$mterm getName]]
    }
  }
}
set converter_pads [lmap entry [lsort -integer -index 0 $converter_pins] { lindex $entry 1 }]

# ----------------------------------------------------------------------------
# I/O rows
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

set die        [expr { [[$block getDieArea] xMax] / double($dbu) }]
set row_start  [expr { $io_offset + $::env(IO_LENGTH) }]
set row_end    [expr { $die - $row_start }]
set pad_width  $::env(IO_WIDTH)

# ----------------------------------------------------------------------------
# Signal and supply pads
# ----------------------------------------------------------------------------

# Spreads pads evenly between two points of a row. The share of the spare
# room put before each pad is 0.5 to centre it, 0 or 1 to abut either end.
proc spread_pads { row pads start end {share 0.5} } {
  set pitch [expr { ($end - $start) / double([llength $pads]) }]
  set width $::env(IO_WIDTH)
  if { $pitch < $width } {
    utl::error FLW 902 "Row $row holds [llength $pads] pads in [expr { $end - $start }] um."
  }
  set i 0
  foreach pad $pads {
    set location [expr { round($start + $i * $pitch + $share * ($pitch - $width)) }]
    place_pad -row $row -location $location $pad
    incr i
  }
}

spread_pads IO_NORTH $north $row_start $row_end
spread_pads IO_EAST  $east  $row_start $row_end
spread_pads IO_SOUTH $south $row_start $row_end

# The converter span is centred on the converter, which sits at mid-height.
# The pads next to it abut its ends, so that the rails stop there.
set bond_pitch  [expr { $::env(IO_BONDPAD_SIZE) + 10 }]
set span_length [expr { [llength $converter_pads] * $bond_pitch }]
set span_bottom [expr { round($die / 2.0 - $span_length / 2.0) }]
set span_top    [expr { $span_bottom + $span_length }]

spread_pads IO_WEST $west_below $row_start $span_bottom 1.0
spread_pads IO_WEST $west_above $span_top $row_end 0.0

place_corners sg13g2_Corner

# ----------------------------------------------------------------------------
# I/O fill, open across the converter span
# ----------------------------------------------------------------------------
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

set span_low  [expr { round($span_bottom * $dbu) }]
set span_high [expr { round($span_top * $dbu) }]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] eq "PAD_SPACER" && [$box xMin] < $row_start * $dbu
       && [$box yMin] >= $span_low && [$box yMax] <= $span_high } {
    odb::dbInst_destroy $inst
  }
}

connect_by_abutment

# ----------------------------------------------------------------------------
# Bond pads
# ----------------------------------------------------------------------------
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

# Port pins move down to the bond pad's TopMetal1, since signals stay on
# TopMetal1 and below.
set pin_layer [[[ord::get_db] getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $pin_layer {*}$rect
    $pin setPlacementStatus FIRM
  }
}

# Converter bond pads stand in the bond pad column, one per analog port. The
# nets are strapped by script after the grid, and the resizer leaves them.
set bond_master [[ord::get_db] findMaster $::env(IO_BONDPAD_NAME)]
set size        [expr { round($::env(IO_BONDPAD_SIZE) * $dbu) }]
set x           [expr { round($::env(IO_SEALRING_OFFSET) * $dbu) }]
set i 0
foreach port $converter_pads {
  set net  [$block findNet adc_$port]
  set pad  [odb::dbInst_create $block $bond_master u_pad_adc_$port]
  set y    [expr { round(($span_bottom + $i * $bond_pitch + 5) * $dbu) }]
  $pad setLocation $x $y
  $pad setPlacementStatus FIRM
  [$pad findITerm pad] connect $net
  $net setDoNotTouch 1

  # The port pin is a 20 um square across the pad's east edge, where the
  # strap leaves it. Extraction stops on a port pin wholly inside the pad's.
  set bterm [$block findBTerm adc_$port]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  set pin_x [expr { $x + $size }]
  set pin_y [expr { $y + $size / 2 }]
  set half  [expr { round(10 * $dbu) }]
  odb::dbBox_create $pin $pin_layer [expr { $pin_x - $half }] [expr { $pin_y - $half }] \
    [expr { $pin_x + $half }] [expr { $pin_y + $half }]
  $pin setPlacementStatus FIRM
  incr i
}

remove_io_rows

# ----------------------------------------------------------------------------
# Routing blockages outside the I/O cells
# ----------------------------------------------------------------------------
# The band between the die edge and the I/O cells holds the bond pads and the
# seal ring, and the converter span opens it to the core. Without a blockage
# the router ran core nets around the die in that band, over the bond pad
# exits (Pad.fR) and into the seal ring. The band reaches halfway into the
# I/O cells, because the north and east rows stand on whole microns, 0.48 um
# inside the band's nominal edge, and the router used that sliver. The I/O
# cells block every layer themselves and keep their pins at the core side.
# The converter span is left out: its analog straps run through it on
# TopMetal1, and converter_straps.tcl blocks the rest of the span around them.
set band_edge [expr { round(($io_offset + $::env(IO_LENGTH) / 2.0) * $dbu) }]
set die_edge  [[$block getDieArea] xMax]
set band_boxes [list \
  [list 0 0 $die_edge $band_edge] \
  [list 0 [expr { $die_edge - $band_edge }] $die_edge $die_edge] \
  [list 0 $band_edge $band_edge $span_low] \
  [list 0 $span_high $band_edge [expr { $die_edge - $band_edge }]] \
  [list [expr { $die_edge - $band_edge }] $band_edge $die_edge [expr { $die_edge - $band_edge }]]]
set blocked_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  foreach box $band_boxes {
    odb::dbObstruction_create $block $layer {*}$box
  }
  incr blocked_layers
}
puts "Pad ring: routing blocked outside the I/O cells on $blocked_layers layers"
