# ----------------------------------------------------------------------
# clock.tcl  reoc_part clock tree preparation
# ----------------------------------------------------------------------

# Clock wires
# The platform estimates clock wires at about 51 ohm/um, while the tree
# is routed from M4 up and mostly on M5 (19 ohm/um). Estimating at M5
# keeps the builder from adding levels for resistance that is not there.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the six macros on a tree of their own and
# clock them well ahead of the registers beside them. Their clock pins
# are taken off the net here and joined to the nearest register leaf
# by clock_leaves.tcl once the tree is built.
set ::reoc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::reoc_sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "clock: [expr {[llength $::reoc_sram_clocks] / 2}] SRAM clock pins held back from the tree"
