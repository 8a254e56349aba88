# ----------------------------------------------------------------------
# floorplan_faults.tcl  faulty reoc_part floorplan for check_floorplan
# ----------------------------------------------------------------------

# Reads REOC_DB, plants one fault for each rule below and writes
# REOC_FAULT_DB, which check_floorplan.tcl must fail.

source [file join [file dirname [info script]] .. .. flow lib reoc.tcl]

read_db $::env(REOC_DB)
set block [ord::get_db_block]

# orientation, channels: M1 turned to face east, into M2
set mask1 [lindex [reoc::macros fakeram_256x128] 1]
$mask1 setPlacementStatus PLACED
$mask1 setOrient MY
$mask1 setPlacementStatus FIRM

# pins: one mask bit moved to the west edge
set bterm [$block findBTerm "mask_word\[5\]"]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [$box yMin]
set height [expr {[$box yMax] - [$box yMin]}]
set length [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 $y $length [expr {$y + $height}]
$pin setPlacementStatus FIRM

# keepout: an M5 supply strap 1 um beside M3's pin edge
set mask3 [lindex [reoc::macros fakeram_256x128] 3]
set edge [reoc::dbu [reoc::pin_edge $mask3]]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set m5 [[ord::get_db_tech] findLayer M5]
set box [$mask3 getBBox]
odb::dbSBox_create $swire $m5 [expr {$edge - [reoc::dbu 1.06]}] [$box yMin] \
  [expr {$edge - [reoc::dbu 0.94]}] [$box yMax] STRIPE

# chains: one chain cut at a scan flop's SI
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(REOC_FAULT_DB)
