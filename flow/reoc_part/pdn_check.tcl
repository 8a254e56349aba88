# ----------------------------------------------------------------------
# pdn_check.tcl  reoc_part pin edge keep-out release and check
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

reoc::drop_keepouts M5
reoc::check_keepouts $reoc::strap_keepout
