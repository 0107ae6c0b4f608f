# ----------------------------------------------------------------------------
# unit_sta.tcl : OpenSTA setup check of one unit netlist
# ----------------------------------------------------------------------------
set unit  $env(TIMING_UNIT)
set build $env(TIMING_BUILD)

read_liberty $env(LIBERTY)
foreach macro $env(TIMING_MACROS) {
  read_liberty $macro
}
read_verilog $build/$unit.v
link_design $unit

# ============================================================================
# Clock and boundaries
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# Units on clk_out or on two clocks carry their own constraints
set constraints scripts/timing/$unit.sdc
if {[file exists $constraints]} {
  source $constraints
} else {
  create_clock -name clk -period 8.695 [get_ports clk]
  set_clock_uncertainty 0.261 [get_clocks clk]

  # Neighbouring units launch and capture in registers, so the boundaries take 0 ns
  set_input_delay  0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
}
set inputs [all_inputs -no_clocks]

# A wire-load model of the slow library stands in for placed wires when
# TIMING_WIRE_LOAD names one. The margin below already allows for layout, so
# a run with a wire load is read against zero slack.
set wire_load none
if {[info exists env(TIMING_WIRE_LOAD)] && $env(TIMING_WIRE_LOAD) ne ""} {
  set wire_load $env(TIMING_WIRE_LOAD)
  set_wire_load_mode top
  set_wire_load_model -name $wire_load
}

# ============================================================================
# Reports
# ============================================================================
set registers_in  [all_registers -clock_pins]
set registers_out [all_registers -data_pins]

report_checks -path_delay max -from $registers_in -to $registers_out -digits 3
report_checks -path_delay max -from $registers_in -to $registers_out -digits 3 \
  -format end -group_path_count 20 -endpoint_path_count 1
report_checks -path_delay max -from $inputs -digits 3 -format end -group_path_count 5
report_checks -path_delay max -to [all_outputs] -digits 3 -format end -group_path_count 5

# ============================================================================
# Summary against the layout margin
# ============================================================================
# Placement and routing cost about 1 ns at this node, so every path keeps 1.2 ns here
set margin 1.2
set failed 0

puts "SUMMARY $unit, slack in ns, margin $margin, wire load $wire_load"
foreach {kind from to} [list register $registers_in $registers_out input $inputs {} output {} [all_outputs]] {
  set options [list -path_delay max -group_path_count 1]
  if {$from ne {}} { lappend options -from $from }
  if {$to ne {}}   { lappend options -to $to }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end   [get_full_name [get_property $worst endpoint]]
  puts [format "  %-9s %7.3f  %s -> %s" $kind $slack $start $end]
  if {$slack < $margin} { set failed 1 }
}

if {$failed} {
  puts "TIMING FAIL"
} else {
  puts "TIMING PASS"
}
