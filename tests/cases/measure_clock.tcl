# ----------------------------------------------------------------------
# measure_clock.tcl  late SRAM clock and early port register
# ----------------------------------------------------------------------

read_db $::env(MEASURE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

# skew: the register that drives mask_valid clocked straight from the
# port, found back through the output buffers
set net [[$block findBTerm mask_valid] getNet]
set flop ""
while {$flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "measure_clock: no register drives mask_valid"
  }
  set master [[$driver getMaster] getName]
  if {[string match *DF* $master]} {
    set flop $driver
  } elseif {[regexp {^(BUF|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "measure_clock: mask_valid is driven by $master"
  }
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $root
puts "measure_clock: [$flop getName] clocked from clk_core"

# insertion: ten BUFx2 in front of the first SRAM's clock pin
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set sram [$block findInst [lindex [lsort -dictionary $srams] 0]]
set pin [$sram findITerm clk]
set net [$pin getNet]
$pin disconnect
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
lassign [$sram getLocation] x y
for {set index 0} {$index < 10} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master measure_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block measure_delay_$index]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "measure_clock: ten buffers before [$sram getName]/clk"

write_db $::env(MEASURE_FAULT_DB)
