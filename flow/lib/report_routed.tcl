# ----------------------------------------------------------------------
# report_routed.tcl  extraction, timing and clocks of a routed block
# ----------------------------------------------------------------------

# Run by make through ORFS once for each corner (REOC_CORNER is SS, TT
# or FF), with only that corner's Liberty loaded. REOC_DB, REOC_SDC,
# REOC_SPEF, REOC_REPORTS and REOC_DRC name the inputs and outputs.

source [file join [file dirname [info script]] reoc.tcl]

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

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REOC_SPEF)
read_spef $::env(REOC_SPEF)

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$corner.rpt

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

# ----------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------

# Clock pins of every register and macro, and of those on a port path.
# scan_en is left out because it reaches every scan flop and is held by
# case analysis in the functional mode.
proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  return $times
}

proc spread {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set deviation [expr {max($high - $mean, $mean - $low)}]
  return [list $low $high $mean $deviation]
}

set all_clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]

set port_pins {}
set inputs [get_ports -quiet {req_* desc_* rst_core_n scan_in*}]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [clock_pin [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [clock_pin [get_property $path startpoint]]
}
set port_pins [lsort -unique [lsearch -all -inline -not -exact $port_pins ""]]

lassign [spread [arrivals $all_clock_pins]] tree_low tree_high tree_mean tree_deviation
lassign [spread [arrivals [get_pins $port_pins]]] port_low port_high port_mean port_deviation

report_clock_skew -digits 1 > $reports/clock_skew_$corner.rpt

# ----------------------------------------------------------------------
# Detailed-route markers at macro pin edges
# ----------------------------------------------------------------------

# A marker counts when its centre lies within 3 um of a macro's pin edge
# and beside the macro.
set markers 0
set edge_markers 0
set edge_distance 3.0
if {[file exists $::env(REOC_DRC)]} {
  set channel [open $::env(REOC_DRC)]
  set text [read $channel]
  close $channel
  set pattern {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)}
  foreach {match x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    incr markers
    set x [expr {($x1 + $x2) / 2.0}]
    set y [expr {($y1 + $y2) / 2.0}]
    foreach inst [reoc::macros *] {
      set box [$inst getBBox]
      set edge [reoc::pin_edge $inst]
      if {abs($x - $edge) <= $edge_distance
          && $y >= [reoc::um [$box yMin]] - $edge_distance
          && $y <= [reoc::um [$box yMax]] + $edge_distance} {
        incr edge_markers
        break
      }
    }
  }
} else {
  set markers "no report"
  set edge_markers "no report"
}

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

set counts [reoc::cell_counts]
lassign [reoc::utilization] utilization cell_area macro_area core_area

set summary [open $reports/summary_$corner.txt w]
puts $summary "corner $corner"
foreach {label value} [list \
    "setup WNS (ps)"              [format %.1f $setup_wns] \
    "setup TNS (ps)"              [format %.1f $setup_tns] \
    "hold WNS (ps)"               [format %.1f $hold_wns] \
    "hold TNS (ps)"               [format %.1f $hold_tns] \
    "clock arrival min (ps)"      [format %.1f $tree_low] \
    "clock arrival max (ps)"      [format %.1f $tree_high] \
    "clock arrival mean (ps)"     [format %.1f $tree_mean] \
    "port registers"              [llength $port_pins] \
    "port arrival spread (ps)"    [format %.1f [expr {$port_high - $port_low}]] \
    "port deviation max (ps)"     [format %.1f $port_deviation] \
    "route markers"               $markers \
    "markers at pin edges"        $edge_markers \
    "standard cells"              [dict get $counts cells] \
    "SLVT share (%)"              [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] \
    "cell area (um2)"             [format %.1f $cell_area] \
    "utilization (%)"             [format %.2f $utilization]] {
  puts $summary [format "%-28s %s" $label $value]
}
close $summary

set channel [open $reports/summary_$corner.txt]
puts [read $channel]
close $channel
