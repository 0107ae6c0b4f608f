# ----------------------------------------------------------------------------
# chains.tcl : trace the scan chains and write the shift netlist
# ----------------------------------------------------------------------------
foreach name { SCAN_DATABASE SCAN_WORK } {
  if { ![info exists ::env($name)] } {
    puts "FAIL trace $name is not set"
    exit 1
  }
}
if { [catch { read_db $::env(SCAN_DATABASE) } message] } {
  puts "FAIL trace cannot read $::env(SCAN_DATABASE): $message"
  exit 1
}
set block  [ord::get_db_block]
set chains 4

# ============================================================================
# Cell classes
# ============================================================================
set flop_pattern     {^sg13g2_s?df}
set latch_pattern    {^sg13g2_dl[hl]}
set buffer_pattern   {^sg13g2_(buf|clkbuf|dlygate\w*)_}
set inverter_pattern {^sg13g2_(inv|clkinv)_}
set gate_pattern     {^sg13g2_s?lgcp_}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

# ============================================================================
# Clock trees
# ============================================================================
# A clock pin's tree is named by the cell or port that starts it, as the
# stitch names it: buffers, inverters and clock gates are passed through. The
# parity counts the inverters on the way.
proc clock_root { iterm } {
  global clock_roots buffer_pattern inverter_pattern gate_pattern
  set net    [$iterm getNet]
  set open   [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] (open)" 0 ""]
  set path   {}
  set parity 0
  while { $net ne "NULL" && ![info exists clock_roots($net)] } {
    lappend path $net $parity
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set clock_roots($net) [list [$net getName] 0 ""]
      break
    }
    set inst   [$driver getInst]
    set master [master_of $inst]
    set open   [list "[$inst getName] (open input)" 0 ""]
    if { [regexp $buffer_pattern $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp $inverter_pattern $master] } {
      set net [[$inst findITerm A] getNet]
      set parity [expr { !$parity }]
    } elseif { [regexp $gate_pattern $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set clock_roots($net) [list [$inst getName] 0 $inst]
      break
    }
  }
  if { $net eq "NULL" } {
    lassign $open name base inst
  } else {
    lassign $clock_roots($net) name base inst
  }
  foreach { step inversions } $path {
    set clock_roots($step) [list $name [expr { $base ^ $parity ^ $inversions }] $inst]
  }
  if { [$iterm getNet] eq "NULL" } {
    return $open
  }
  return $clock_roots([$iterm getNet])
}

# Two trees are the same clock when their root cells are copies on the same
# inputs, as the clock tree builder makes when it clones a clock mux.
proc clock_tree { iterm } {
  global tree_keys
  lassign [clock_root $iterm] name parity inst
  if { $inst eq "" } {
    return [list $name $parity $name]
  }
  if { ![info exists tree_keys($inst)] } {
    set key [master_of $inst]
    foreach input [$inst getITerms] {
      if { [$input getIoType] ne "OUTPUT" && [[$input getMTerm] getSigType] eq "SIGNAL" } {
        lappend key "[[$input getMTerm] getName]=[lindex [clock_root $input] 0]"
      }
    }
    set tree_keys($inst) $key
  }
  return [list $tree_keys($inst) $parity $name]
}

# ============================================================================
# Chain tracing
# ============================================================================
# Chain elements fed by a scan data net, through buffers and pad cells. An
# element is a flop's scan input, a lockup latch's data input or a scan output.
proc chain_loads { net } {
  global latch_pattern buffer_pattern
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend loads [list port [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      continue
    }
    set inst   [$iterm getInst]
    set master [master_of $inst]
    set pin    [[$iterm getMTerm] getName]
    set through ""
    if { $pin eq "SCD" } {
      lappend loads [list flop $inst 0]
    } elseif { $pin eq "D" && [regexp $latch_pattern $master] } {
      lappend loads [list latch $inst 0]
    } elseif { $pin eq "A" && [regexp $buffer_pattern $master] } {
      set through X
    } elseif { $pin eq "pad" && [string match sg13g2_IOPadIn $master] } {
      set through p2c
    } elseif { $pin eq "c2p" && [string match sg13g2_IOPadOut* $master] } {
      set through pad
    }
    if { $through ne "" } {
      set next [[$inst findITerm $through] getNet]
      if { $next ne "NULL" } {
        foreach load [chain_loads $next] {
          lassign $load kind item buffers
          lappend loads [list $kind $item [expr { $buffers + ($through eq "X") }]]
        }
      }
    }
  }
  return $loads
}

# Returns the elements of one chain and the reason it is broken, if it is,
# and counts the buffers on the chain
proc trace { chain } {
  global block chain_buffers
  set chain_buffers 0
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    return [list {} "has no scan_in\[$chain\] port"]
  }
  set net    [$port getNet]
  set stages {}
  set where  "scan_in\[$chain\]"
  while { 1 } {
    set loads [chain_loads $net]
    if { [llength $loads] == 0 } {
      return [list $stages "breaks after $where, as no scan input follows"]
    }
    if { [llength $loads] > 1 } {
      set names [lmap load [lrange $loads 0 2] { expr { [lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName] } }]
      return [list $stages "forks after $where into [join $names {, }]"]
    }
    lassign [lindex $loads 0] kind item buffers
    incr chain_buffers $buffers
    if { $kind eq "port" } {
      if { $item ne "scan_out\[$chain\]" } {
        return [list $stages "ends on $item"]
      }
      return [list $stages ""]
    }
    if { [info exists ::on_chain($item)] } {
      return [list $stages "loops back to [$item getName] after $where"]
    }
    set ::on_chain($item) $chain
    lappend stages [list $kind $item]
    set where [$item getName]
    set net [[$item findITerm Q] getNet]
    if { $net eq "NULL" } {
      return [list $stages "breaks at [$item getName], whose output is open"]
    }
  }
}

# Where a chain passes from one clock tree to another, a lockup latch must be
# open while the launching clock is low, so that it holds the launched bit
# until the capturing edge. Zero-delay simulation cannot see a latch on the
# wrong phase, so this is checked on the connections.
proc lockup_problem { stages } {
  set launch ""
  set latches {}
  foreach stage $stages {
    lassign $stage kind inst
    if { $kind eq "latch" } {
      lappend latches $inst
      continue
    }
    if { $launch ne "" } {
      lassign [clock_tree [$launch findITerm CLK]] from_key from_parity from_name
      lassign [clock_tree [$inst findITerm CLK]] to_key to_parity to_name
      if { $from_key ne $to_key && [llength $latches] == 0 } {
        return "passes from the tree of $from_name to that of $to_name at [$inst getName] with no lockup latch"
      }
      foreach latch $latches {
        set gate [$latch findITerm GATE_N]
        if { $gate eq "NULL" } {
          return "has lockup latch [$latch getName], which is open while its gate is high"
        }
        lassign [clock_tree $gate] gate_key gate_parity gate_name
        if { $gate_key ne $from_key } {
          return "has lockup latch [$latch getName] on the tree of $gate_name, but the launching flop [$launch getName] is on that of $from_name"
        }
        if { $gate_parity != $from_parity } {
          return "has lockup latch [$latch getName] on the inverted clock of the launching flop [$launch getName]"
        }
      }
    }
    set launch  $inst
    set latches {}
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp $flop_pattern [master_of $inst]] } {
    lappend flops $inst
  }
}

set lengths  {}
set failures 0
set traced   0
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [trace $chain] stages problem
  set length  [llength [lsearch -all -index 0 $stages flop]]
  set latches [expr { [llength $stages] - $length }]
  if { $problem ne "" } {
    set problem "$problem ($length flops from scan_in\[$chain\])"
  } else {
    set problem [lockup_problem $stages]
  }
  if { $problem ne "" } {
    puts "FAIL trace_$chain chain $chain $problem"
    incr failures
    lappend lengths 0
  } else {
    puts "PASS trace_$chain $length flops, $latches lockup latches and $chain_buffers buffers from scan_in\[$chain\] to scan_out\[$chain\]"
    lappend lengths $length
  }
  incr traced $length
}

# Flops on no chain are a failure of their own only when every chain passes,
# because a broken chain leaves its tail off the chain.
set summary "$traced of [llength $flops] flops on the four chains"
if { $traced == [llength $flops] && [llength $flops] > 0 } {
  puts "PASS flops $summary"
} elseif { $failures == 0 } {
  puts "FAIL flops $summary"
  incr failures
} else {
  puts "NOTE flops $summary"
}

# ============================================================================
# Shift netlist
# ============================================================================
# Only the cells that can reach a clock, reset, scan enable or scan data pin
# are kept, since no other cell can change the shift. The functional data
# inputs of the flops are left open, so they read unknown, and a flop that
# takes its data input during the shift turns its chain unknown. The whole
# netlist shifts about seven times slower in Icarus.
proc keep_cone { inst { except "" } } {
  global keep queue
  set keep($inst) 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne $except && [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
}

set queue {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if { [regexp $flop_pattern $master] } {
    keep_cone $inst D
  } elseif { [regexp $latch_pattern $master] } {
    keep_cone $inst
  }
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port ne "NULL" && [$port getNet] ne "NULL" } {
    foreach iterm [[$port getNet] getITerms] {
      if { [string match sg13g2_IOPadOut* [master_of [$iterm getInst]]] } {
        keep_cone [$iterm getInst]
      }
    }
  }
}
while { [llength $queue] } {
  set net   [lindex $queue end]
  set queue [lreplace $queue end end]
  if { [info exists seen($net)] } {
    continue
  }
  set seen($net) 1
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && ![info exists keep([$iterm getInst])] } {
      keep_cone [$iterm getInst]
    }
  }
}

# The analog nets are dont_touch in the layout, which forbids cutting the
# converter from them. This database is a copy that is never written back.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set removed 0
foreach inst [$block getInsts] {
  if { ![info exists keep($inst)] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach inst $flops {
  [$inst findITerm D] disconnect
}
puts "NOTE netlist [array size keep] cells kept for the shift, $removed cut"

write_verilog $::env(SCAN_WORK)/netlist.v

# The simulation has no delays, so every buffer of a clock tree delays the
# edge by one simulator step. A flop whose clock passes more buffers than that
# of the flop before it in the chain then takes that flop's new bit, which a
# tree with leaves at several depths does at dozens of flops. Every flop and
# latch output therefore reaches its net 10 ps after the cell, which orders
# each capture ahead of the launch that it races. The tree's timing in shift
# is judged by the shift mode of sign-off.
set handle [open $::env(SCAN_WORK)/netlist.v]
set text [read $handle]
close $handle
set delayed {}
set lines {}
set cell ""
foreach line [split $text \n] {
  if { [regexp {^\s*(sg13g2_\w+)\s} $line -> master] } {
    set cell $master
  }
  if { ([regexp $flop_pattern $cell] || [regexp $latch_pattern $cell])
       && [regexp {^(.*\.Q\()(\\\S+ |[^\s()]+)(\).*)$} $line -> head net tail] } {
    set name scan_q_[llength $delayed]
    lappend delayed "  assign #0.01 $net = $name;"
    set line "$head$name$tail"
  }
  if { [string match "endmodule*" [string trim $line]] } {
    lappend lines {*}$delayed
  }
  lappend lines $line
}
set handle [open $::env(SCAN_WORK)/netlist.v w]
puts $handle "`timescale 1ns/1ps"
puts -nonewline $handle [join $lines \n]
close $handle
puts "NOTE delay [llength $delayed] flop and latch outputs 10 ps after their cells"

set handle [open $::env(SCAN_WORK)/lengths.txt w]
puts $handle [join $lengths " "]
puts $handle [expr { ([llength $flops] + $chains - 1) / $chains }]
close $handle

exit [expr { $failures ? 1 : 0 }]
