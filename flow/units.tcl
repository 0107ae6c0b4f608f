# ----------------------------------------------------------------------------
# units.tcl : cells of the flat netlist sorted by unit
# ----------------------------------------------------------------------------

# Synthesis keeps hierarchical names on registers and macros only, so every
# other cell is given the unit of the register or macro input that it feeds,
# the nearest one first. Units are instance paths, and the longest that
# begins a register's name is its unit.
proc sort_units { units } {
  set block [ord::get_db_block]
  set units [lsort -command { apply {{a b} { expr { [string length $b] - [string length $a] }}} } $units]

  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" || [$master isSequential] } {
      set name [$inst getName]
      foreach unit $units {
        if { [string match "$unit.*" $name] } {
          set ::unit_of($inst) $unit
          lappend queue $inst
          break
        }
      }
    }
  }

  # Breadth first toward the drivers, so each cell takes the nearest unit
  while { [llength $queue] } {
    set next {}
    foreach inst $queue {
      set unit $::unit_of($inst)
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if { [info exists ::unit_of($source)] || ![$master isCore] || [$master isSequential] } {
          continue
        }
        set ::unit_of($source) $unit
        lappend next $source
      }
    }
    set queue $next
  }
}

# Standard-cell area of each unit in um2, flops at their scan twin's area and
# buffers left out, as the core is sized, or of its registers alone
proc unit_areas { units { registers_only 0 } } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  sort_units $units
  foreach unit $units {
    set area($unit) 0.0
  }
  foreach inst [array names ::unit_of] {
    set master [$inst getMaster]
    if { ![$master isCore] || [string match sg13g2_buf_* [$master getName]] } {
      continue
    }
    if { $registers_only && ![$master isSequential] } {
      continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if { $twin ne "NULL" } {
      set master $twin
    }
    set unit $::unit_of($inst)
    set area($unit) [expr { $area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  return [array get area]
}
