# ----------------------------------------------------------------------------
# pdn.tcl : core ring, stripes and SRAM supply grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^dvdd$}      -power
add_global_connection -net VSS   -pin_pattern {^dvss$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 \
  -core_offsets 4.0 -connect_to_pads

# TopMetal2 stripes begin at the first TopMetal1 stripe of their net, and the
# converter's supply straps meet only those that begin within 80 um of it,
# so one close pair of TopMetal1 stripes stands just east of its halo.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "beauly_adc" } {
    set converter_edge [expr { ([[$inst getBBox] xMax] - [[$block getCoreArea] xMin]) / double([$block getDbUnitsPerMicron]) }]
  }
}
set pair_offset [expr { fmod($converter_edge + $::env(CONVERTER_HALO) + 5.0, 80.0) }]

# Rails go straight up to TopMetal1. Metal5 stripes among the cells left the
# rails near them without vias (PDN-0179), so Metal5 is used over the SRAMs only.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0  -pitch 80.0  -offset $pair_offset -spacing 5.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0  -pitch 40.0  -offset 10.0  -extend_to_core_ring

# Each rail stack is three cuts wide, and the TopMetal1 pairs stand 80 um
# apart. Stacks across 5 um stripes every 40 um took 27% of the Metal2 and
# Metal4 tracks among the cells, while a rail draws tens of microamperes at
# each stack.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 crosses the upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!)
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
