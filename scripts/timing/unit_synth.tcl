# ----------------------------------------------------------------------------
# unit_synth.tcl : Yosys mapping of one unit to the slow library
# ----------------------------------------------------------------------------
set unit    $::env(TIMING_UNIT)
set build   $::env(TIMING_BUILD)
set liberty $::env(LIBERTY)

yosys read_liberty -lib $liberty
foreach macro $::env(TIMING_MACROS) {
  yosys read_liberty -lib $macro
}
yosys read_slang --top $unit {*}$::env(TIMING_PARAMETERS) {*}$::env(TIMING_FILES)

# Carry chains as the flow's synthesis maps them
yosys synth -top $unit -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys dfflibmap -liberty $liberty

# Registers named after their outputs, for readable path reports
yosys splitnets
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1

# ABC buffers and sizes for 7.2 ns, the period less the layout allowance, with
# the driver and load of the platform. Unbuffered register outputs of large
# fanout would otherwise report delays that layout never sees.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

yosys abc -D 7200 -constr $build/abc.constr -liberty $liberty
yosys opt_clean

yosys tee -q -o $build/stat.txt stat -liberty $liberty
yosys write_verilog -noattr $build/$unit.v
