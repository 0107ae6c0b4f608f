# ----------------------------------------------------------------------------
# check_place.tcl : placed design against its constraints, macros and supplies
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block    [ord::get_db_block]
set failures {}

proc fail { check detail } {
  upvar failures failures
  lappend failures [list $check $detail]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's SDC is read afresh, so that a name which matches nothing in
# the placed netlist shows as a warning here.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
check_setup -verbose
set report [sta::redirect_string_end]
set file [open $::env(REPORTS_DIR)/check_place_setup.rpt w]
puts $file $report
close $file

# The converter's analog ports carry no timing, so they are no endpoints
set analog_ports {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm getSigType] eq "ANALOG" } {
      lappend analog_ports [$bterm getName]
    }
  }
}

set listing ""
set endpoints {}
foreach line [split $report "\n"] {
  if { [regexp {STA-\d+\].*(not found|no valid objects)} $line] } {
    fail constraint [string trim $line]
  }
  if { [regexp {^\s\s(\S+)$} $line -> name] } {
    if { $listing eq "endpoint" && $name ni $analog_ports } {
      lappend endpoints $name
    }
    continue
  }
  set listing ""
  if { [regexp {unconstrained endpoint} $line] } {
    set listing endpoint
  }
  if { [regexp {There (is|are) (\d+) register/latch pins? with no clock} $line -> verb count] } {
    fail endpoint "$count register clock pins without a clock"
  }
}
# check_setup also lists pins timed only by a set_max_delay from an input
# without input delay (the synchronizers of the asynchronous inputs), which
# sign-off counts as timed, so a pin with a constrained path is kept out. In
# func scan_en is held at 0, so the scan data pins are no endpoints there.
set unconstrained {}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    lappend unconstrained $name
    continue
  }
  if { [llength [find_timing_paths -to $pin -path_delay max]] } {
    continue
  }
  if { $::env(CHECK_MODE) eq "func" && [get_full_name [get_lib_pins -of_objects $pin]] ne ""
       && [get_name [get_lib_pins -of_objects $pin]] eq "SCD" } {
    continue
  }
  lappend unconstrained $name
}
if { [llength $unconstrained] } {
  fail endpoint "[llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 5] {, }]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail macro "$name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail macro "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$inst getId] < [$other getId]
         && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail macro "$name overlaps [$other getName]"
    }
  }
}

sta::redirect_string_begin
set placement_error [catch { check_placement -verbose } message]
set report [sta::redirect_string_end]
if { $placement_error } {
  fail placement [string trim $message]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_pins
      if { $open_pins <= 10 } {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if { $open_pins > 10 } {
  fail supply "[expr { $open_pins - 10 }] more supply pins are not connected"
}
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set grid_error [catch { check_power_grid -net $net } message]
  set report [sta::redirect_string_end]
  if { $grid_error } {
    set warnings [regexp -all -inline -line {PSM-00\d\d\] .*$} $report]
    fail supply "$net: [string trim $message], [llength $warnings] warnings: [join [lrange $warnings 0 1] {; }]"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts [format "FAIL %-11s %s" {*}$failure]
}
if { [llength $failures] } {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: constraints, macros and supplies pass"
