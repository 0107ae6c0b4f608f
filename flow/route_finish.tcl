# ----------------------------------------------------------------------------
# route_finish.tcl : fill, supply pins and routed timing after the route's end
# ----------------------------------------------------------------------------
# Reads the last chunk of the route's end, or the repair stage's database
# (FINISH_FROM), fills the rows, joins every cell's supply pins, fill
# included, and writes the database that takes the place of the flow's fill
# stage.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_TCL)/timing_state.tcl
load_routed $::env(FINISH_FROM)

if { ![design_is_routed] } {
  utl::error FLW 916 "Nets are unrouted in $::env(FINISH_FROM)."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/6_1_fill_antennas.log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction at each timing corner, scaled as the layout checks scale it.
# It follows the save, since extraction leaves wires that the detailed
# router rejects (DRT-1010).
source $::env(PROJECT_DIR)/scripts/layout/rc_corners.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner factor} $rc_corners {
  if { $corner eq "typ" } {
    continue
  }
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  set spef $::env(RESULTS_DIR)/6_1_fill_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}
report_state "Routed timing"
