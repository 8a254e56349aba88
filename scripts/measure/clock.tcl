# ----------------------------------------------------------------------
# clock.tcl  partition clock insertion and port register skew at SS
# ----------------------------------------------------------------------

# Run by make through ORFS (make run), which supplies the Liberty lists.
# Only the slow corner is loaded. MEASURE_SPEF names its parasitics, or
# is the word estimate for placement estimates while no SPEF exists.

foreach name {MEASURE_DB MEASURE_SDC MEASURE_SPEF MEASURE_INSERTION MEASURE_SKEW} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock: $name is not set"
    exit 1
  }
}
set spef $::env(MEASURE_SPEF)
if {$spef ne "estimate"} {
  if {![file exists $spef]} {
    puts "FAIL clock: missing SPEF $spef"
    exit 1
  }
  set spef [file normalize $spef]
}
set database [file normalize $::env(MEASURE_DB)]
set constraints [file normalize $::env(MEASURE_SDC)]

# The SDC sources its port file by a path from the repository root
cd [file join [file dirname [info script]] .. ..]

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $database

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

if {$spef eq "estimate"} {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M3
  estimate_parasitics -placement
  puts "clock: parasitics estimated from placement, every figure is an estimate"
} else {
  read_spef $spef
}

# Every driver with a load must be annotated, so that a SPEF of another
# database cannot pass. Unread inputs and the tree's dummy loads drive
# nothing and have no parasitics.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [[lindex $pin 0] net]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                    [get_ports -quiet -of_objects $net -filter "direction==output"]]
  return [expr {[llength $loads] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set missing {}
set partial 0
foreach line $annotation {
  if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} {
    break
  }
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name] && [has_load $name]} {
    lappend missing $name
  }
}
if {[llength $missing] || $partial} {
  puts "FAIL clock: [llength $missing] drivers without parasitics and $partial partly annotated,\
        first [lrange $missing 0 4]"
  exit 1
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Arrivals are taken midway between early and late, so the 5% derates of
# the SDC do not enter the insertion.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set sinks {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set time [arrival $pin]
  dict set sinks [get_full_name $inst] [list $time [get_full_name $pin]]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    dict set srams [get_full_name $inst] [list $time [get_full_name $pin]]
  }
}
if {![dict size $sinks]} {
  puts "FAIL clock: no register clock pins"
  exit 1
}

# Port registers take an input through logic alone, or drive an output
# through logic alone. Scan ports are left out, since they are timed in
# shift at 10 ns.
set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_*]
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
set ports {}
set reached [concat \
  [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
  [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
foreach pin $reached {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $sinks $name]} {
    dict set ports $name [dict get $sinks $name]
  }
}
if {![dict size $ports]} {
  puts "FAIL clock: no port registers found"
  exit 1
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

proc sorted {group} {
  return [lsort -real -index 0 [dict values $group]]
}

puts "clock: $database, clk_core at SS"
puts [format "  %-18s %6s %10s %10s %10s" sinks count "min (ps)" "median" "max"]
foreach label {"all sinks" "port registers" "SRAM clock pins"} group [list $sinks $ports $srams] {
  set times [sorted $group]
  if {![llength $times]} {
    puts [format "  %-18s %6d" $label 0]
    continue
  }
  puts [format "  %-18s %6d %10.1f %10.1f %10.1f" $label [llength $times] [lindex $times 0 0] \
          [lindex $times [expr {[llength $times] / 2}] 0] [lindex $times end 0]]
}

set times [sorted $sinks]
lassign [lindex $times end] insertion latest
set times [sorted $ports]
lassign [lindex $times 0] early_time early_pin
lassign [lindex $times end] late_time late_pin
set skew [expr {$late_time - $early_time}]
puts [format "  latest sink        %s at %.1f ps" $latest $insertion]
puts [format "  worst port pair    %s at %.1f ps, %s at %.1f ps" $early_pin $early_time $late_pin $late_time]

set failures 0
set figure [format "%.1f ps, limit %s ps" $insertion $::env(MEASURE_INSERTION)]
if {$insertion > $::env(MEASURE_INSERTION)} {
  puts "FAIL clock_insertion: $figure"
  incr failures
} else {
  puts "PASS clock_insertion: $figure"
}
set figure [format "%.1f ps over %d port registers, limit %s ps" $skew [dict size $ports] $::env(MEASURE_SKEW)]
if {$skew > $::env(MEASURE_SKEW)} {
  puts "FAIL clock_skew: $figure"
  incr failures
} else {
  puts "PASS clock_skew: $figure"
}
if {$failures} {
  exit 1
}
