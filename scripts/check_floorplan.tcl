# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on the placed design
# ----------------------------------------------------------------------------
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures {}
set figures  {}

proc fail { check detail } {
  upvar failures failures
  lappend failures [list $check $detail]
}

proc figure { name value } {
  upvar figures figures
  lappend figures [list $name $value]
}

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

proc box_of { object } {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grow { box margin } {
  lassign $box x0 y0 x1 y1
  return [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
}

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
set target_utilization 53.0
set utilization_window 2.0
set converter_halo     40
set sram_halo          20
set north_pair_gap     120
set chains             4
set signal_layers      {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set grid_layers        {Metal1 Metal5 TopMetal1 TopMetal2}

# Macro rows from north to south with their orientation
set macro_rows {
  N1 R0 {u_obj0 u_obj1}
  N2 MX {u_obj2 u_obj3}
  S2 R0 {u_obj4 u_rec}
  S1 MX {u_seg0 u_seg1}
  middle R0 {u_link}
}

# Edge of each port, by name
set port_sides {
  north {clk_ring ring_sdi ring_load ring_sdo stage_index stage_gate rst_n status_active status_error}
  east  {clk_out out_data* out_valid out_ready}
  south {scan_in* scan_out* scan_en test_mode}
  west  {clk_core adc_*}
}

# ----------------------------------------------------------------------------
# Macros and their orientation
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
  if { [[$inst getMaster] getName] eq "beauly_adc" } {
    set converter $inst
  }
}

proc macro_named { leaf } {
  upvar macros macros
  foreach inst $macros {
    if { [regexp "(^|\[./\])${leaf}(\[./\]|$)" [$inst getName]] } {
      return $inst
    }
  }
  return ""
}

set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if { ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height } {
    fail macro_grid "[$inst getName] is off the placement grid"
  }
}

lassign [box_of $converter] cx0 cy0 cx1 cy1
if { [$converter getOrient] ne "R0" } {
  fail orientation "u_adc is [$converter getOrient], its digital pins must face east (R0)"
}

# West edge within one global-routing cell (7.2 um from the die origin) of the
# core boundary, and the east signal pins in a cell that the body's blockage,
# which ends 0.5 um short of the pins, does not reach
set gcell [um 7.2]
if { $cx0 < [$core xMin] || $cx0 >= [$core xMin] + $gcell } {
  fail converter "u_adc west edge [expr { $cx0 / double($dbu) }] is not within 7.2 um of the core boundary"
}
set pin_depth 0
foreach mterm [[$converter getMaster] getMTerms] {
  if { [$mterm getSigType] ne "SIGNAL" } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [$shape xMin] > 0 } {
        set pin_depth [expr { max($pin_depth, [[$converter getMaster] getWidth] - [$shape xMin]) }]
      }
    }
  }
}
set pin_cell [expr { (($cx1 - $pin_depth) / $gcell) * $gcell }]
if { $cx1 - $pin_depth - [um 0.5] > $pin_cell } {
  fail converter "u_adc body ends at [expr { ($cx1 - $pin_depth - [um 0.5]) / double($dbu) }] um,\
    inside the routing cell of its east pins from [expr { $pin_cell / double($dbu) }] um"
}
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
if { abs(($cy0 + $cy1) / 2 - $core_middle) > $row_height } {
  fail converter "u_adc is not at mid-height"
}

foreach {name orientation leaves} $macro_rows {
  foreach leaf $leaves {
    set inst [macro_named $leaf]
    if { $inst eq "" } {
      fail macro "$leaf is missing"
      continue
    }
    set placed($leaf) $inst
    if { [$inst getOrient] ne $orientation } {
      fail orientation "$leaf in row $name is [$inst getOrient], not $orientation"
    }
  }
}
if { [info exists placed(u_obj2)] && [info exists placed(u_obj3)] } {
  set gap [expr { ([lindex [box_of $placed(u_obj3)] 0] - [lindex [box_of $placed(u_obj2)] 2]) / double($dbu) }]
  figure north_pair_gap_um $gap
  if { abs($gap - $north_pair_gap) > 10 } {
    fail macro "u_obj2 and u_obj3 stand $gap um apart, not about $north_pair_gap"
  }
}
foreach leaf [array names placed] {
  if { [overlap [grow [box_of $converter] [um $converter_halo]] [grow [box_of $placed($leaf)] [um $sram_halo]]] } {
    fail keepout "the converter's halo meets $leaf"
  }
}

# Edge rows against their edges, u_rec on the east
foreach {leaf edge} {u_obj0 north u_obj1 north u_seg0 south u_seg1 south u_rec east} {
  if { ![info exists placed($leaf)] } {
    continue
  }
  lassign [box_of $placed($leaf)] x0 y0 x1 y1
  set distance [dict get [list north [expr { [$core yMax] - $y1 }] south [expr { $y0 - [$core yMin] }] \
                               east [expr { [$core xMax] - $x1 }]] $edge]
  if { $distance > $row_height } {
    fail macro "$leaf stands [expr { $distance / double($dbu) }] um from the $edge edge of the core"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set keepouts [list [list u_adc [grow [box_of $converter] [um $converter_halo]]]]
foreach inst $macros {
  if { $inst ne $converter } {
    lappend keepouts [list [$inst getName] [grow [box_of $inst] [um $sram_halo]]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] } {
    continue
  }
  foreach entry $keepouts {
    if { [overlap [box_of $inst] [lindex $entry 1]] } {
      incr intruders
      if { $intruders <= 5 } {
        fail keepout "[$inst getName] lies in the halo of [lindex $entry 0]"
      }
    }
  }
}
figure cells_in_halos $intruders

# Routing blockages over the converter on every layer, open only at its pins
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $layer } {
      set x0 [expr { max([$box xMin], $cx0) }]
      set x1 [expr { min([$box xMax], $cx1) }]
      set y0 [expr { max([$box yMin], $cy0) }]
      set y1 [expr { min([$box yMax], $cy1) }]
      if { $x1 > $x0 && $y1 > $y0 } {
        set covered [expr { $covered + double($x1 - $x0) * ($y1 - $y0) }]
      }
    }
  }
  set pins 0.0
  foreach mterm [[$converter getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] eq $layer } {
          set pins [expr { $pins + double([$shape getDX] + [um 1]) * ([$shape getDY] + [um 1]) }]
        }
      }
    }
  }
  set share [expr { 100.0 * ($covered + $pins) / (double($cx1 - $cx0) * ($cy1 - $cy0)) }]
  if { $share < 99.0 } {
    fail keepout "routing blockage and pins cover [format %.1f $share]% of u_adc on [$layer getName]"
  }
}

# The grid ends at the converter's halo. Supply shapes inside it, within the
# core, must be the dedicated straps in front of dvdd and dvss.
lassign [grow [box_of $converter] [um $converter_halo]] hx0 hy0 hx1 hy1
set halo_in_core [list [$core xMin] $hy0 $hx1 $hy1]
set pin_bands {}
foreach pin {dvdd dvss} {
  set box [[$converter findITerm $pin] getBBox]
  lappend pin_bands [list [$box yMin] [$box yMax]]
}
set stray 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { [[$shape getTechLayer] getName] eq "Metal1" || ![overlap $box $halo_in_core] } {
        continue
      }
      set strap 0
      foreach band $pin_bands {
        if { [$shape yMin] >= [lindex $band 0] && [$shape yMax] <= [lindex $band 1] } {
          set strap 1
        }
      }
      if { !$strap } {
        incr stray
      }
    }
  }
}
if { $stray } {
  fail keepout "$stray grid shapes reach into the converter's halo"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cell area over the row area left free by macros, halos and hard blockages
set blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free 0.0
foreach row [$block getRows] {
  lassign [box_of $row] rx0 ry0 rx1 ry1
  set spans {}
  foreach box $blockages {
    if { [overlap $box [list $rx0 $ry0 $rx1 $ry1]] } {
      lappend spans [list [expr { max([lindex $box 0], $rx0) }] [expr { min([lindex $box 2], $rx1) }]]
    }
  }
  set blocked 0
  set reach $rx0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s0 s1
    set s0 [expr { max($s0, $reach) }]
    if { $s1 > $s0 } {
      incr blocked [expr { $s1 - $s0 }]
      set reach $s1
    }
  }
  set free [expr { $free + double($rx1 - $rx0 - $blocked) * ($ry1 - $ry0) }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && ![$master isFiller] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set utilization [expr { 100.0 * $cell_area / $free }]
figure cell_area_um2 [format %.0f [expr { $cell_area / $dbu / $dbu }]]
figure free_area_um2 [format %.0f [expr { $free / $dbu / $dbu }]]
figure utilization_pct [format %.1f $utilization]
figure core_side_um [expr { ([$core xMax] - [$core xMin]) / double($dbu) }]
figure die_side_um [expr { ([$die xMax] - [$die xMin]) / double($dbu) }]
if { abs($utilization - $target_utilization) > $utilization_window } {
  fail utilization "[format %.1f $utilization]% of the free rows, target $target_utilization +- $utilization_window"
}
if { [$core xMax] - [$core xMin] != [$core yMax] - [$core yMin] || [$die xMax] - [$die xMin] != [$die yMax] - [$die yMin] } {
  fail utilization "die or core is not square"
}
if { [info exists ::env(CORE_TARGET_UTILIZATION)] && $::env(CORE_TARGET_UTILIZATION) != $target_utilization } {
  fail utilization "the flow sizes the core for $::env(CORE_TARGET_UTILIZATION)%"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $port_sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $edge
      }
    }
  }
  if { $side eq "" } {
    continue
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail pin_side "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    north [expr { [$die yMax] - $y }] east [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] west [expr { $x - [$die xMin] }]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if { $nearest ne $side } {
    fail pin_side "$name is on the $nearest edge, not $side"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A flop's tree is named by the clock mux or pad that starts it. Buffers,
# inverters and clock gates are passed through. Each net is traced once,
# since a clock net has thousands of sinks.
proc clock_root { iterm } {
  global clock_roots
  set net  [$iterm getNet]
  set path {}
  set root ""
  while { $net ne "NULL" } {
    if { [info exists clock_roots($net)] } {
      set root $clock_roots($net)
      break
    }
    lappend path $net
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set root [$net getName]
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*)_} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  foreach net $path {
    set clock_roots($net) $root
  }
  return $root
}

# The element of the chain that a scan data net feeds, through buffers
proc chain_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if { $pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])
         || ($pin eq "c2p" && [string match u_pad_scan_out_* [$inst getName]]) } {
      lappend loads $iterm
    } elseif { [regexp {^sg13g2_(buf|dlygate\w*)_} $master] } {
      lappend loads {*}[chain_load [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    lappend flops $inst
  } elseif { [regexp {^sg13g2_df} $master] } {
    fail chain "[$inst getName] is a flop without scan"
  }
}

proc buffered_from { net source } {
  while { $net ne "NULL" && $net ne $source } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr { $net eq $source }]
}

set unenabled 0
foreach inst $flops {
  if { ![buffered_from [[$inst findITerm SCE] getNet] $scan_enable] } {
    incr unenabled
  }
}
if { $unenabled } {
  fail chain "$unenabled scan enables are not on scan_en"
}

set lengths {}
set on_chain 0
set lockups 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set length 0
  set last ""
  set latched 0
  set ended 0
  while { $net ne "NULL" && $length <= [llength $flops] } {
    set loads [chain_load $net]
    if { [llength $loads] != 1 } {
      set drivers [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue] } }]
      set sinks [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } }]
      fail chain "chain $chain forks or breaks after $length flops, at [$net getName] ($drivers to [lrange $sinks 0 3])"
      break
    }
    set iterm [lindex $loads 0]
    set inst  [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "c2p" } {
      if { [$inst getName] ne "u_pad_scan_out_$chain" } {
        fail chain "chain $chain ends on [$inst getName]"
      }
      set ended 1
      break
    }
    if { [string match sg13g2_dllrq* [[$inst getMaster] getName]] } {
      set latched 1
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set changed [expr { $last ne "" && [clock_root [$inst findITerm CLK]] ne [clock_root [$last findITerm CLK]] }]
    if { $changed && !$latched } {
      fail chain "chain $chain changes clock tree at [$inst getName] without a lockup latch"
    }
    if { $latched && !$changed } {
      fail lockup "chain $chain has a lockup latch ahead of [$inst getName] but stays on one clock tree"
    }
    set latched 0
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if { !$ended } {
    fail chain "chain $chain does not reach scan_out\[$chain\]"
  }
  if { $last ne "" && [regexp {stage1} [$last getName]] } {
    fail chain "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr on_chain $length
}
figure chain_lengths [join $lengths /]
figure lockup_latches $lockups
if { $on_chain != [llength $flops] } {
  fail chain "$on_chain of [llength $flops] scan flops are on the chains"
}
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.01 * [llength $flops] + 2 } {
  fail chain "chains are not balanced ([join $lengths /])"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { [info exists ::env($name)] && $::env($name) ni $signal_layers } {
    fail layers "$name is $::env($name), outside Metal1 to TopMetal1"
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [[$shape getTechLayer] getName] ni $grid_layers } {
        set layer_fault([[$shape getTechLayer] getName]) 1
      }
    }
  }
}
foreach name [array names layer_fault] {
  fail layers "supply grid has shapes on $name"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] ni $signal_layers } {
        fail layers "port [$bterm getName] has its pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach entry $figures {
  puts [format "FIGURE %-18s %s" {*}$entry]
}
foreach entry $failures {
  puts [format "FAIL %-12s %s" {*}$entry]
}
if { [llength $failures] } {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: floorplan and scan targets met"
