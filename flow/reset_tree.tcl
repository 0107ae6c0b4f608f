# ----------------------------------------------------------------------------
# reset_tree.tcl : buffered trees on the asynchronous reset nets
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

# ORFS sources this file inside a procedure, so the settings that the helpers
# read live in a namespace of their own.
namespace eval reset_tree {
  # Liberty's fanout limit, so that repair finds nothing to split
  variable fanout_limit 8

  # Wire capacitance of the placement estimate (fF per um) and the load that a
  # buffer of each strength drives at a slew near 0.2 ns at the slow corner. A
  # group above the strongest buffer's share is split, because its wire
  # resistance would slow the edge more than a further level does.
  variable wire_cap     0.173
  variable load_per_x   20.0
  variable strengths    {2 4 8 16}
  variable buffers_made 0
}

# ----------------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------------
# A reset net drives the asynchronous reset pins of more than fanout_limit
# cells: the five release nets behind the test-mode bypass and the rst_n pad
# net.
set reset_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads 0
  set resets 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    if { [[$iterm getMTerm] getName] in {RESET_B SET_B} && [[[$iterm getInst] getMaster] isSequential] } {
      incr resets
    }
  }
  if { $resets > 0 && $loads > $reset_tree::fanout_limit } {
    lappend reset_nets $net
  }
}

# The bypass gates that drive the release nets share the gated rst_n. That net
# spans the chip once the gates have moved to their loads, so it is buffered
# as well.
set roots {}
foreach net $reset_nets {
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" } {
    lappend roots [[$driver getInst] getName]
  }
}
foreach name $roots {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || $net in $reset_nets } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads [[$load getInst] getName]
      }
    }
    set shared [expr { [llength $loads] > 1 }]
    foreach load $loads {
      if { $load ni $roots } {
        set shared 0
      }
    }
    if { $shared } {
      lappend reset_nets $net
    }
  }
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Centre of a node: a load pin's cell or a buffer
proc reset_tree::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Input capacitance of a load pin in fF, from the slow Liberty
proc reset_tree::pin_cap { iterm } {
  variable pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if { ![info exists pin_caps($key)] } {
    set port [get_lib_pins -quiet */$key]
    set pin_caps($key) [expr { $port eq "" ? 0.0 : 1000.0 * [get_property [lindex $port 0] capacitance] }]
  }
  return $pin_caps($key)
}

# Splits nodes {x y iterm} into spatial groups of at most limit nodes by
# cutting the longer side of their box at a count that keeps groups full.
proc reset_tree::split_nodes { nodes limit } {
  set count [llength $nodes]
  if { $count <= $limit } {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $nodes]
  set groups [expr { ($count + $limit - 1) / $limit }]
  set cut [expr { $count * ($groups / 2) / $groups }]
  return [concat [split_nodes [lrange $sorted 0 [expr { $cut - 1 }]] $limit] \
                 [split_nodes [lrange $sorted $cut end] $limit]]
}

# The member nearest to a point, which is a legal spot clear of macros and
# halos
proc reset_tree::nearest { group target_x target_y } {
  set best ""
  foreach node $group {
    lassign $node x y
    set distance [expr { abs($x - $target_x) + abs($y - $target_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# The member nearest to the group's centre
proc reset_tree::middle { group } {
  set sum_x 0
  set sum_y 0
  foreach node $group {
    incr sum_x [lindex $node 0]
    incr sum_y [lindex $node 1]
  }
  return [nearest $group [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
}

# Pins and star wiring seen from a buffer at x y, in fF
proc reset_tree::group_load { group buffer_x buffer_y } {
  variable wire_cap
  set load 0.0
  foreach node $group {
    lassign $node x y iterm
    set load [expr { $load + [pin_cap $iterm] + $wire_cap * (abs($x - $buffer_x) + abs($y - $buffer_y)) / 1000.0 }]
  }
  return $load
}

# Groups of at most limit nodes, each within the strongest buffer's load
proc reset_tree::make_groups { nodes limit } {
  variable load_per_x
  variable strengths
  set groups {}
  foreach group [split_nodes $nodes $limit] {
    set size [llength $group]
    if { $size > 1 && [group_load $group {*}[middle $group]] > [lindex $strengths end] * $load_per_x } {
      set groups [concat $groups [make_groups $group [expr { ($size + 1) / 2 }]]]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# A buffer at x y driving the group's pins, of the weakest strength that
# takes the group's load
proc reset_tree::add_buffer { name group buffer_x buffer_y } {
  variable load_per_x
  variable strengths
  variable buffers_made
  set load [group_load $group $buffer_x $buffer_y]
  set strength [lindex $strengths end]
  foreach candidate $strengths {
    if { $load <= $candidate * $load_per_x } {
      set strength $candidate
      break
    }
  }

  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$strength] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $output
  foreach node $group {
    set iterm [lindex $node 2]
    $iterm disconnect
    $iterm connect $output
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr { $buffer_x - [$master getWidth] / 2 }] [expr { $buffer_y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  incr buffers_made
  return [list $buffer_x $buffer_y [$buffer findITerm A]]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Loads are grouped bottom up, each group of at most fanout_limit pins behind
# one buffer, until one group remains that a root buffer beside the driver can
# take. The bypass gate or the pad then sees one short load.
set core_cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] } {
    lappend core_cells [reset_tree::centre $inst]
  }
}

set tree 0
set budget [expr { [lindex $reset_tree::strengths end] * $reset_tree::load_per_x }]
foreach net $reset_nets {
  set driver [$net getFirstOutput]
  set nodes {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend nodes [concat [reset_tree::centre [$iterm getInst]] $iterm]
    }
  }
  set sinks [llength $nodes]

  # The root stands at a core driver, or at the core cell nearest to a pad
  set driver_inst [expr { $driver eq "NULL" ? "" : [$driver getInst] }]
  if { $driver_inst ne "" && [[$driver_inst getMaster] getType] eq "CORE" } {
    set spot [reset_tree::centre $driver_inst]
  } elseif { $driver_inst ne "" } {
    set spot [reset_tree::nearest $core_cells {*}[reset_tree::centre $driver_inst]]
  } else {
    set spot [reset_tree::middle $nodes]
  }

  set reset_tree::buffers_made 0
  set level 0
  while { [llength $nodes] > $reset_tree::fanout_limit
          || ([llength $nodes] > 1 && [reset_tree::group_load $nodes {*}$spot] > $budget) } {
    set groups [reset_tree::make_groups $nodes $reset_tree::fanout_limit]
    if { [llength $groups] >= [llength $nodes] && [llength $nodes] <= $reset_tree::fanout_limit } {
      break
    }
    set next {}
    set index 0
    foreach group $groups {
      lappend next [reset_tree::add_buffer reset_tree_${tree}_${level}_$index $group {*}[reset_tree::middle $group]]
      incr index
    }
    set nodes $next
    incr level
  }

  # A group still too far from the root for one buffer gets repeaters on the
  # way, each at the core cell nearest to the middle of what is left
  set repeater 0
  while { [reset_tree::group_load $nodes {*}$spot] > $budget && $repeater < 4 } {
    lassign [reset_tree::middle $nodes] group_x group_y
    set step [reset_tree::nearest $core_cells [expr { ([lindex $spot 0] + $group_x) / 2 }] \
      [expr { ([lindex $spot 1] + $group_y) / 2 }]]
    set nodes [list [reset_tree::add_buffer reset_tree_${tree}_repeater_$repeater $nodes {*}$step]]
    incr repeater
  }
  set root [reset_tree::add_buffer reset_tree_${tree}_root $nodes {*}$spot]
  [lindex $root 2] connect $net
  puts [format "Reset tree %d on %s: %d loads, %d levels, %d buffers, driven by %s" \
    $tree [$net getName] $sinks [expr { $level + 1 }] $reset_tree::buffers_made \
    [expr { $driver_inst ne "" ? [$driver_inst getName] : "a port" }]]
  incr tree
}
puts "Reset trees: $tree nets"
