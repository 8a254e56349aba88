# ----------------------------------------------------------------------
# scan_stitch.tcl  reoc_top scan chains by location, one per clock
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Each chain spans the die, so it loops back to its ports at the south.
foreach {clock chain} $reoc::scan_chains {
  reoc::scan_stitch [reoc::scan_flops $clock] \
    [list [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
    $reoc::scan_strips $reoc::scan_not_last 1
}
global_connect
estimate_parasitics -placement
