# ----------------------------------------------------------------------------
# rc_corners.tcl : wire scale factors of the extraction corners
# ----------------------------------------------------------------------------
# The kit's extraction rules describe the typical process only. The slow and
# fast corners scale every resistance and capacitance by 11% up and down, the
# spread of the RC corners that sign-off takes about nominal.
set rc_corners {
  typ  1.00
  slow 1.11
  fast 0.89
}
