#!/bin/sh
# ----------------------------------------------------------------------------
# grid_tracks.tcl : signal tracks taken by the grid's via stacks
# ----------------------------------------------------------------------------
# OpenROAD passes no arguments to a script, so the shell restarts this file
# in OpenROAD with them in the environment. \
exec env LAYOUT_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

source [file join [file dirname [info script]] check_database.tcl]
lassign [check_arguments "grid_tracks.tcl DATABASE.odb"] database
read_checked_database $database grid_read

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Standard-cell rows
# ----------------------------------------------------------------------------

# Rows are indexed by their bottom edge, so a shape finds its rows at once
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc on_rows { x0 y0 x1 y1 } {
  global rows_at row_height core
  set first [expr { [$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height }]
  for { set y $first } { $y < $y1 } { incr y $row_height } {
    if { ![info exists rows_at($y)] } {
      continue
    }
    foreach span $rows_at($y) {
      if { $x0 < [lindex $span 1] && [lindex $span 0] < $x1 } {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Supply shapes on each signal layer among the cells
# ----------------------------------------------------------------------------

# Via stacks are counted by the metal they leave on each layer, fill patches
# of the grid included. Shapes over macros and their halos have no rows
# under them and are left out.
set layers {Metal2 Metal3 Metal4 Metal5}
foreach name $layers {
  set shapes($name) {}
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via eq "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if { $name in $layers } {
            lappend shapes($name) [list [expr { $vx + [$box xMin] }] [expr { $vy + [$box yMin] }] \
                                        [expr { $vx + [$box xMax] }] [expr { $vy + [$box yMax] }]]
          }
        }
      } else {
        set name [[$sbox getTechLayer] getName]
        if { $name in $layers } {
          lappend shapes($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Track length taken, layer by layer
# ----------------------------------------------------------------------------

# A track is taken wherever a wire of default width on it would come within
# the layer's spacing of a supply shape. Two shares are given over what the
# rows offer: the track length taken, and the tracks lost to the global
# router, which counts a track in one of its cells (15 Metal2 pitches) as
# lost when a shape takes any part of it there.
set cell [expr { 15 * [[$tech findLayer Metal2] getPitch] }]
puts [format "%-8s  %-10s  %9s  %12s  %12s" layer direction shapes "length (%)" "router (%)"]
set total_taken  0.0
set total_lost   0.0
set total_length 0.0
foreach name $layers {
  set layer    [$tech findLayer $name]
  set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
  set grid     [$block findTrackGrid $layer]
  if { $vertical } {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  set reach [expr { [$layer getSpacing] + [$layer getWidth] / 2 }]
  set end   [$layer getSpacing]

  array unset taken
  set counted 0
  foreach shape $shapes($name) {
    lassign $shape x0 y0 x1 y1
    if { ![on_rows $x0 $y0 $x1 $y1] } {
      continue
    }
    incr counted
    if { $vertical } {
      lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
    } else {
      lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
    }
    set first [expr { int(ceil(double($across0 - $reach - $origin) / $pitch)) }]
    set last  [expr { int(floor(double($across1 + $reach - $origin) / $pitch)) }]
    for { set track $first } { $track <= $last } { incr track } {
      lappend taken($track) [list [expr { $along0 - $end }] [expr { $along1 + $end }]]
    }
  }

  set length 0.0
  set lost 0
  foreach track [array names taken] {
    array unset cells
    foreach span $taken($track) {
      for { set i [expr { [lindex $span 0] / $cell }] } { $i <= [lindex $span 1] / $cell } { incr i } {
        set cells($i) 1
      }
    }
    incr lost [array size cells]
    set reach_to ""
    foreach span [lsort -integer -index 0 $taken($track)] {
      lassign $span a b
      if { $reach_to eq "" || $a > $reach_to } {
        set length [expr { $length + $b - $a }]
        set reach_to $b
      } elseif { $b > $reach_to } {
        set length [expr { $length + $b - $reach_to }]
        set reach_to $b
      }
    }
  }

  # Track length that the rows offer
  set offered 0.0
  if { $vertical } {
    foreach y [array names rows_at] {
      foreach span $rows_at($y) {
        set offered [expr { $offered + double([lindex $span 1] - [lindex $span 0]) / $pitch * $row_height }]
      }
    }
  } else {
    foreach y [array names rows_at] {
      foreach span $rows_at($y) {
        set offered [expr { $offered + double($row_height) / $pitch * ([lindex $span 1] - [lindex $span 0]) }]
      }
    }
  }
  set total_taken  [expr { $total_taken + $length }]
  set total_lost   [expr { $total_lost + $lost * $cell }]
  set total_length [expr { $total_length + $offered }]
  puts [format "%-8s  %-10s  %9d  %12.1f  %12.1f" $name [string tolower [$layer getDirection]] $counted \
    [expr { 100.0 * $length / $offered }] [expr { 100.0 * $lost * $cell / $offered }]]
}
puts [format "%-8s  %-10s  %9s  %12.1f  %12.1f" all "" "" [expr { 100.0 * $total_taken / $total_length }] \
  [expr { 100.0 * $total_lost / $total_length }]]
