# ----------------------------------------------------------------------------
# post_detail_place.tcl : supply pins of repair buffers
# ----------------------------------------------------------------------------

# Buffers that timing repair adds after the grid is built have open supply
# pins until the stored global connections are applied again.
global_connect
