# ----------------------------------------------------------------------
# floorplan.tcl  reoc_top partition placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# Carrier c sits c places north of the south edge, pins west and east
# as the partition's own.
set partitions [reoc::macros reoc_part]
if {[llength $partitions] != 8} {
  error "floorplan: expected 8 reoc_part, found [llength $partitions]"
}
set y $reoc::partition_y
foreach inst [lsort -dictionary -command reoc::by_name $partitions] {
  reoc::place $inst $reoc::partition_x $y R0
  set y [expr {$y + $reoc::partition_pitch}]
}
