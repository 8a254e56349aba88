# ----------------------------------------------------------------------
# scan_stitch.tcl  reoc_part scan chains by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set chain_ports {}
for {set chain 0} {$chain < $reoc::scan_chains} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

reoc::scan_stitch [reoc::scan_flops clk_core] $chain_ports $reoc::scan_strips $reoc::scan_not_last
global_connect
estimate_parasitics -placement
