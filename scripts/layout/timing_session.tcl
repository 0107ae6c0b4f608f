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

# Latest arrival in ns of the rising edge of each clock at a pin, as a dict by
# clock and corner. A path tag reads "index corner transition clock edge
# (clock prop) ...".
proc clock_arrivals { pin } {
  set arrival [dict create]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach transition {rise fall} {
    set paths [sta::Vertex_path_iterator $vertex $transition max]
    while {[sta::VertexPathIterator_has_next $paths]} {
      set path [sta::VertexPathIterator_next $paths]
      if {[regexp {^\d+ (\S+) \S+ (\S+) \^ \(clock prop\)} [sta::Path_tag $path] -> corner clock]} {
        set time [expr {[sta::Path_arrival $path] * 1e9}]
        if {![dict exists $arrival $clock $corner] || $time > [dict get $arrival $clock $corner]} {
          dict set arrival $clock $corner $time
        }
      }
    }
    sta::VertexPathIterator_finish $paths
  }
  return $arrival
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
