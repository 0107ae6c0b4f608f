# ----------------------------------------------------------------------------
# scan_stitch.tcl : four balanced scan chains stitched by location
# ----------------------------------------------------------------------------

# The column's partial blockage holds during global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 4

# ----------------------------------------------------------------------------
# Clock tree of each flop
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

set flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend flops $inst
    set root($inst) [clock_root [$inst findITerm CLK]]
  }
}

# ----------------------------------------------------------------------------
# Groups that must stay in order
# ----------------------------------------------------------------------------

# A flop whose output feeds only the data input of one other flop (the first
# stage of a synchronizer, or a shift register) is followed by that flop, so
# that no chain ends on a synchronizer's first stage.
foreach inst $flops {
  set next($inst) ""
  set previous($inst) ""
}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  foreach load [$net getITerms] {
    set other [$load getInst]
    if { $other ne $inst && [[$load getMTerm] getName] eq "D" && [info exists root($other)]
         && $root($other) eq $root($inst) } {
      set next($inst) $other
      set previous($other) $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Order by tree, then by location
# ----------------------------------------------------------------------------

# Groups are ordered along rows of 50 um, alternately west and east, so that
# the chain runs in a serpentine through each tree.
set band [expr { 50 * [$block getDbUnitsPerMicron] }]
set keys {}
foreach inst $flops {
  if { $previous($inst) ne "" } {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr { $y / $band }]
  set along [expr { $row % 2 ? -$x : $x }]
  lappend keys [list $root($inst) $row $along $inst]
  incr tree_size($root($inst))
}
set trees {}
foreach {tree size} [lsort -stride 2 -index 1 -integer -decreasing [array get tree_size]] {
  lappend trees $tree
}
set ordered {}
foreach tree $trees {
  foreach key [lsort -integer -index 2 [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $keys $tree]]] {
    set inst [lindex $key 3]
    while { $inst ne "" } {
      lappend ordered $inst
      set inst $next($inst)
    }
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

# Returns the net on a pin, making one if the pin has none
proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set total   [llength $ordered]
set start   0
set latches 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set target [expr { round(($chain + 1) * $total / double($chains)) }]
  set end $target
  while { $end < $total && $previous([lindex $ordered $end]) ne "" } {
    incr end
  }
  set members [lrange $ordered $start [expr { $end - 1 }]]
  set start $end

  set source [net_of [[$block findInst u_pad_scan_in_$chain] findITerm p2c] scan_in_chain_$chain]
  set tree ""
  foreach inst $members {
    # A lockup latch, open while the launching clock is low, holds the bit
    # where the chain passes from one clock tree to the next. It stands at
    # the launching flop, among the sinks of its own tree. Placed at the next
    # flop, it was the one far sink of the test clock mux, and the tree builder
    # gave it a clone of the mux of its own, unbalanced against the tree.
    if { $tree ne "" && $root($inst) ne $tree } {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
      set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_$latches]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$tie findITerm L_HI] connect [odb::dbNet_create $block scan_lockup_reset_$latches]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      set source [odb::dbNet_create $block scan_lockup_q_$latches]
      [$latch findITerm Q] connect $source
      lassign [$last getLocation] x y
      $latch setLocation $x $y
      $tie setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SCD] connect $source
    set source [net_of [$inst findITerm Q] scan_q_[$inst getId]]
    set tree $root($inst)
    set last $inst
  }

  # The chain's last flop takes the scan_out pad from its tie cell
  set pad_input [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old [$pad_input getNet]
  $pad_input disconnect
  $pad_input connect $source
  if { $old ne "NULL" && [llength [$old getITerms]] == 1 } {
    set tie [[lindex [$old getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  puts "Scan chain $chain: [llength $members] flops, ends on [$last getName]"
}
puts "Scan stitch: $total flops in $chains chains, [llength $trees] clock trees, $latches lockup latches"
