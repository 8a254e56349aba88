# ----------------------------------------------------------------------
# taps.tcl  reoc_top rows, taps and end caps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $reoc::row_halo \
  -halo_width_y    $reoc::row_halo
