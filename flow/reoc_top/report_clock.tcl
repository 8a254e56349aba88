# ----------------------------------------------------------------------
# report_clock.tcl  reoc_top clock arrivals at taps, pins and registers
# ----------------------------------------------------------------------

# Run by make through ORFS once for each corner after report_routed.tcl,
# which wrote that corner's SPEF (REOC_SPEF).

source [file join [file dirname [info script]] .. lib reoc.tcl]

set corner  $::env(REOC_CORNER)
set reports $::env(REOC_REPORTS)
file mkdir $reports

set libraries [dict create SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES]
source $::env(PLATFORM_TCL)
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(REOC_DB)

set ::clock_tree_built 1
read_sdc $::env(REOC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REOC_SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc spread {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_clock]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Partition pins and trunk taps
# ----------------------------------------------------------------------

set partitions [lsort -dictionary [lmap inst [reoc::macros reoc_part] {$inst getName}]]
set pin_times {}
foreach name $partitions {
  lappend pin_times [arrival $name/clk_core]
}

# The tree script tags the driver of every tap
set taps {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst reoc_clock_tap]
  if {$property ne "NULL" && [lindex [$property getValue] 1] eq "driver"} {
    lappend taps [list [lindex [$property getValue] 0] [$inst getName]]
  }
}
set taps [lsort -dictionary -index 0 $taps]

# ----------------------------------------------------------------------
# Top registers on partition paths
# ----------------------------------------------------------------------

set part_inputs {}
set part_outputs {}
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend part_inputs $pin
    } else {
      lappend part_outputs $pin
    }
  }
}
set registers {}
foreach path [find_timing_paths -to $part_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend registers [clock_pin_of [get_property $path startpoint]]
}
foreach path [find_timing_paths -from $part_outputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend registers [clock_pin_of [get_property $path endpoint]]
}
set registers [lsort -unique [lsearch -all -inline -not -exact $registers ""]]
set register_times [lmap pin $registers {arrival $pin}]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set channel [open $reports/clock_$corner.txt w]
puts $channel "corner $corner"
puts $channel [format "%-34s %8s" "partition pin" "ps"]
foreach name $partitions time $pin_times {
  puts $channel [format "%-34s %8.1f" $name/clk_core $time]
}
puts $channel [format "%-34s %8s" "trunk tap driver" "ps"]
foreach tap $taps {
  lassign $tap name inst
  puts $channel [format "%-34s %8.1f" "$name ($inst)" [arrival $inst/Y]]
}
lassign [spread $pin_times] low mean high
puts $channel [format "%-34s %8.1f %8.1f %8.1f" "pins min mean max" $low $mean $high]
lassign [spread $register_times] low mean high
puts $channel [format "%-34s %8.1f %8.1f %8.1f" "registers min mean max" $low $mean $high]
puts $channel [format "%-34s %8d" "registers on partition paths" [llength $registers]]
close $channel

set channel [open $reports/clock_$corner.txt]
puts [read $channel]
close $channel
