# ----------------------------------------------------------------------
# place_repair.tcl  reoc_part setup repair after detailed placement
# ----------------------------------------------------------------------

# The stock place stage repairs only slew and capacitance. Setup is
# repaired here on placement parasitics, before the clock tree, and the
# result is legalized again. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
