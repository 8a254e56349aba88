# ----------------------------------------------------------------------
# estimate.tcl  netlist and estimated SPEF of an unrouted level
# ----------------------------------------------------------------------

# Run by openroad for flat timing before the routed views exist. The
# kit has one set of wire RC, so one SPEF serves SS and FF.

foreach name {FLAT_LIBS FLAT_DB FLAT_NETLIST FLAT_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL estimate: $name is not set"
    exit 1
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# Taps, fill and decaps have no signal pin and no timing, as in the
# flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Global-route estimates where the database holds global routes, else
# placement estimates.
set source global_routing
if {[catch {estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF)}]} {
  set source placement
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
}
puts "estimate: [file tail $::env(FLAT_DB)] by $source to [file tail $::env(FLAT_SPEF)]"
