# ----------------------------------------------------------------------
# measure_channels.tcl  fifth partition from the south 10 um north
# ----------------------------------------------------------------------

read_db $::env(MEASURE_DB)
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "reoc_part"} {
    lappend partitions [list [lindex [$inst getLocation] 1] $inst]
  }
}
set inst [lindex [lsort -integer -index 0 $partitions] 4 1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 10 * $micron}]
$inst setPlacementStatus FIRM
puts "measure_channels: [$inst getName] moved 10 um north"

write_db $::env(MEASURE_FAULT_DB)
