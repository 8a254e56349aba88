# ----------------------------------------------------------------------
# write_netlist.tcl  simulation netlist from a placed database
# ----------------------------------------------------------------------

foreach name {REOC_DB REOC_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL write_netlist: $name is not set"
    exit 1
  }
}

read_db $::env(REOC_DB)

# Taps, fill and other cells without signal pins have no simulation
# model, so they are left out of the netlist.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set signal 1
      break
    }
  }
  if {!$signal && [lsearch -exact $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(REOC_NETLIST)
puts "write_netlist: $::env(REOC_NETLIST), left out [join $physical {, }]"
