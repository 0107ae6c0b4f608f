# ----------------------------------------------------------------------------
# floorplan.mk : floorplan, pad ring, macro and power grid settings
# ----------------------------------------------------------------------------

# Core and die sizing, in percent and um
export CORE_TARGET_UTILIZATION = 53
export PLACE_AREA_GROWTH       = 7
export CORE_PAD_CLEARANCE      = 40
export CHANNEL_HEIGHT          = 130
export NORTH_PAIR_GAP          = 120
export SRAM_HALO               = 20
export CONVERTER_HALO          = 40

# Hooks
export PRE_FLOORPLAN_TCL   = $(FLOW_TCL)/core_size.tcl
export FOOTPRINT_TCL       = $(FLOW_TCL)/pad_ring.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_TCL)/floorplan_hooks.tcl
export TAPCELL_TCL         = $(FLOW_TCL)/rows.tcl
export MAKE_TRACKS         = $(FLOW_TCL)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_TCL)/fastroute.tcl
export PDN_TCL             = $(FLOW_TCL)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_TCL)/converter_straps.tcl

# Ports end on pads, and ABC's buffers are rebuilt by repair
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS  = 1
