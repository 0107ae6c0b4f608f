# ----------------------------------------------------------------------------
# route.mk : routing layer settings
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
