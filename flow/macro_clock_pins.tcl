# ----------------------------------------------------------------------------
# macro_clock_pins.tcl : macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# The tree builder balances the SRAM and converter clock pins only among
# themselves, 1.3 to 1.8 ns ahead of the latest flops. Each macro clock pin is
# moved onto a register tree net of the same root, and the emptied macro tree
# is removed.
#
# An SRAM loses read time when it is clocked late (a read takes 6.5 ns of the
# 8.695 ns cycle at the slow corner), so it takes the nearby tree net, leaf or
# inner, whose clock arrives closest to early_lead before the latest register.
# The converter takes the latest nearby leaf instead, because the setup of en
# and range at its pins binds while its data outputs have time to spare.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set reach       [expr { 200 * $units }]
set fanout      8
set early_lead  0.5
set late_macros {u_adc}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Buffers and inverters are passed through, so a net's root is the clock pad,
# test clock mux or clock gate that starts it
proc clock_tree_root { net } {
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Latest arrival of the rising clock edge at a pin, in ns at the slow corner
proc clock_arrival { pin_name } {
  set pin [get_pins $pin_name]
  set latest ""
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set paths [sta::Vertex_path_iterator $vertex rise max]
  while { [sta::VertexPathIterator_has_next $paths] } {
    set path [sta::VertexPathIterator_next $paths]
    if { [regexp {^\d+ slow \S+ \S+ \^ \(clock prop\)} [sta::Path_tag $path]] } {
      set time [expr { [sta::Path_arrival $path] * 1e9 }]
      if { $latest eq "" || $time > $latest } {
        set latest $time
      }
    }
  }
  sta::VertexPathIterator_finish $paths
  return $latest
}

# ----------------------------------------------------------------------------
# Register tree nets
# ----------------------------------------------------------------------------
# The flow's constraints leave test_mode free, so clk_core also reaches the
# output and ring trees through the test clock muxes. Arrivals are read in
# functional mode.
set_case_analysis 0 [get_ports test_mode]
sta::find_timing -full_update

# Nets of the macro tree, from each macro clock pin up to the root
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    while { $net ne "NULL" && [$net getFirstOutput] ne "NULL"
            && [string match clkbuf_* [[[$net getFirstOutput] getInst] getName]] } {
      set macro_tree($net) 1
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
  }
}

# A leaf net is driven by a tree buffer and feeds only flop and latch clock
# pins and dummy loads, an inner net only tree buffers. Either can take a
# macro pin while it drives fewer loads than the fanout limit.
set tree_nets {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { [info exists macro_tree($net)] } {
    continue
  }
  set registers 0
  set buffers 0
  set other 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match clkload* [$load getName]] } {
      continue
    }
    if { [string match clkbuf_* [$load getName]] } {
      incr buffers
    } elseif { [regexp {^sg13g2_(s?df|dl)} [[$load getMaster] getName]] } {
      incr registers
    } else {
      incr other
    }
  }
  if { $other > 0 || $registers + $buffers == 0 || ($registers > 0 && $buffers > 0) } {
    continue
  }
  set root [clock_tree_root $net]
  set arrival [clock_arrival [$inst getName]/X]
  set loads [expr { [llength [$net getITerms]] - 1 }]
  lappend tree_nets [list $net $root $inst $arrival [expr { $registers > 0 }] $loads]
  if { $registers > 0 && (![info exists latest($root)] || $arrival > $latest($root)) } {
    set latest($root) $arrival
  }
}

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------
set old_nets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      continue
    }
    set root [clock_tree_root $net]
    lassign [$iterm getAvgXY] found x y

    set late [expr { [$inst getName] in $late_macros }]
    set candidates {}
    foreach tree_net $tree_nets {
      lassign $tree_net leaf_net leaf_root buffer arrival leaf loads
      if { $leaf_root ne $root || $loads >= $fanout || ($late && !$leaf) } {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr { abs($bx - $x) + abs($by - $y) }]
      if { $distance <= $reach } {
        set miss [expr { abs($arrival - ($latest($root) - $early_lead)) }]
        lappend candidates [list $leaf_net $arrival $distance $miss]
      }
    }
    if { [llength $candidates] == 0 } {
      utl::warn FLW 911 "No register tree net of $root within reach of [$inst getName]/[[$iterm getMTerm] getName]."
      continue
    }
    if { $late } {
      set chosen [lindex [lsort -real -decreasing -index 1 $candidates] 0]
    } else {
      set chosen [lindex [lsort -real -index 3 $candidates] 0]
    }
    lassign $chosen leaf_net arrival distance

    $iterm disconnect
    $iterm connect $leaf_net
    lappend old_nets $net
    set index [lsearch -exact -index 0 $tree_nets $leaf_net]
    lset tree_nets $index 5 [expr { [lindex $tree_nets $index 5] + 1 }]
    puts [format "Macro clock: %s/%s onto %s, %.3f ns at its buffer (latest register %.3f ns), %.0f um away" \
      [$inst getName] [[$iterm getMTerm] getName] [$leaf_net getName] $arrival $latest($root) \
      [expr { $distance / double($units) }]]
  }
}

unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Emptied macro tree
# ----------------------------------------------------------------------------

# A tree buffer whose net now feeds nothing but dummy loads goes, with those
# loads, and so on up towards the root
set removed 0
set nets $old_nets
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [lsearch -exact $nets $net] >= 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set used 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]] } {
      set used 1
    }
  }
  if { $used } {
    continue
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  lappend nets $input
}
puts "Macro clock: [llength $old_nets] pins moved, $removed cells of the macro tree removed"
