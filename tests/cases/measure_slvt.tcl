# ----------------------------------------------------------------------
# measure_slvt.tcl  every second LVT cell swapped to SLVT
# ----------------------------------------------------------------------

read_db $::env(MEASURE_DB)
set db [ord::get_db]

set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_L $name] || [incr count] % 2} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-2]_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "measure_slvt: $swapped of $count LVT cells swapped to SLVT"

write_db $::env(MEASURE_FAULT_DB)
