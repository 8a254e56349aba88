# ----------------------------------------------------------------------
# taps.tcl  reoc_part rows, taps and end caps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The 0.9 um row halo leaves at least 14 um of site-aligned rows in a
# 16 um channel, the least that still takes taps.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $reoc::row_halo \
  -halo_width_y    $reoc::row_halo
