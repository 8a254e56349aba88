# ----------------------------------------------------------------------
# measure_utilization.tcl  partition outline 50 um too wide
# ----------------------------------------------------------------------

read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set widen [expr {50 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widen}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $widen}] [$core yMax]]

write_db $::env(MEASURE_FAULT_DB)
