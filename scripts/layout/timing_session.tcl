# ----------------------------------------------------------------------------
# timing_session.tcl : arguments, libraries and parasitics for a timing check
# ----------------------------------------------------------------------------
# Sourced by clock_tree.tcl and converter_timing.tcl once they have set
# check (their own name) and corners.

set failures 0
set report   {}

proc item { passed name text } {
  global failures report
  if {!$passed} {
    incr failures
  }
  set line "[expr {$passed ? "PASS" : "FAIL"}] $name $text"
  puts $line
  lappend report $line
}

proc stop { text } {
  puts "FAIL $::check $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set arguments [split [string trim [expr {[info exists ::env(LAYOUT_ARGS)] ? $::env(LAYOUT_ARGS) : ""}]] \n]
if {[llength $arguments] != 4} {
  stop "usage: $check.tcl DATABASE SDC REPORT -placement|SPEF_FOLDER"
}
lassign $arguments database sdc report_file parasitics

set inputs [list $database $sdc]
if {$parasitics ne "-placement"} {
  foreach corner $corners {
    lappend inputs $parasitics/$corner.spef
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Database and libraries
# ----------------------------------------------------------------------------
read_db $database

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set converter [file normalize [file join [file dirname [info script]] .. .. ip beauly_adc]]

# The kit characterizes its SRAMs at -55 C for the fast corner
set views {
  slow {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
  typ  {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}

set srams {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match RM_IHPSG13_* [$master getName]]} {
      lappend srams [$master getName]
    }
  }
}

define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $views $corner] cells pads memories
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach sram $srams {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$memories.lib
  }
  read_liberty -corner $corner $converter/beauly_adc_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The constraints propagate their clocks only when told that the tree is built
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

if {$parasitics eq "-placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  foreach corner $corners {
    read_spef -corner $corner $parasitics/$corner.spef
  }
  set source "SPEF in $parasitics"
}
