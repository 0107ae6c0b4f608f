# ----------------------------------------------------------------------------
# scan_swap.tcl : every flop to its scan twin
# ----------------------------------------------------------------------------

# Done before the power grid exists, since scan_replace fails after it.
# Scan data inputs stay open until the chains are stitched after placement.
set block [ord::get_db_block]

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if { $scan_enable eq "NULL" } {
  utl::error FLW 903 "The scan_en pad drives no net."
}

scan_replace

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $name] } {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif { [string match sg13g2_df* $name] } {
    incr plain_flops
  }
}
puts "Scan swap: $scan_flops scan flops on scan_en, $plain_flops plain flops left"
