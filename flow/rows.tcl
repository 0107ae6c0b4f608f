# ----------------------------------------------------------------------------
# rows.tcl : rows cut under macros and their halos
# ----------------------------------------------------------------------------

# Rows are cut back by the SRAM halo around every macro. Rail pieces left in
# the 40 um gap between two abutting halos would reach no TopMetal1 stripe
# and float.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
