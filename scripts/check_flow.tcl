# ----------------------------------------------------------------------
# check_flow.tcl  constraints, macros and supplies of a placed level
# ----------------------------------------------------------------------

# Run by make through ORFS (make run) on the globally placed database
# REOC_DB with the committed SDC REOC_SDC. Fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro and an
# unconnected supply pin.

source [file join [file dirname [info script]] .. flow lib reoc.tcl]

set failures 0
proc fail {rule message} {
  puts "FAIL $rule: $message"
  incr ::failures
}

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(REOC_DB)

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every object query of the SDC must find something, unless -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command reoc_sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list reoc_sdc_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      fail sdc "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(REOC_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename reoc_sdc_$command $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks
}
foreach line [lrange [split [string trim $setup_report] "\n"] 0 19] {
  if {[string trim $line] ne ""} {
    fail constrained [string trim $line]
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

foreach line [reoc::macro_faults] {
  fail macros $line
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$loose < 10} {
        fail supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr loose
    }
  }
}
if {$loose > 10} {
  fail supply "[expr {$loose - 10}] more supply pins are unconnected"
}

# Fixed instances (macros and taps) must reach the grid; cells are only
# globally placed at this stage.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail supply "$net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: constraints, macros and supplies clean"
