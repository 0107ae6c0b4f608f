# ----------------------------------------------------------------------------
# synth.mk : synthesis settings
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 8695

# The area script maps for delay here. Yosys's own generic ABC pass is left
# out, since the mapping pass that follows redoes its work.
export ABC_AREA               = 1
export SYNTH_ARGS             = -noabc
