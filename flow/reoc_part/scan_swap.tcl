# ----------------------------------------------------------------------
# scan_swap.tcl  reoc_part flops to scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

reoc::scan_swap scan_en
