# ----------------------------------------------------------------------
# global_route_check.tcl  reoc_top timing on global route parasitics
# ----------------------------------------------------------------------

estimate_parasitics -global_routing

set summary [open $::env(REPORTS_DIR)/global_route_summary.txt w]
foreach {label value} [list \
    "setup WNS at SS (ps)" [format %.1f [worst_slack -max -corner slow]] \
    "setup TNS at SS (ps)" [format %.1f [total_negative_slack -max -corner slow]] \
    "hold WNS at FF (ps)"  [format %.1f [worst_slack -min -corner fast]] \
    "hold TNS at FF (ps)"  [format %.1f [total_negative_slack -min -corner fast]] \
    "hold WNS at SS (ps)"  [format %.1f [worst_slack -min -corner slow]]] {
  puts $summary [format "%-24s %s" $label $value]
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/global_route_hold.rpt

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# The tree was balanced on placement estimates. The partition pins and
# the top's own registers are read again here, at SS (max) and FF (min).
proc arrival_range {pins property} {
  set times [lmap pin $pins {get_property $pin $property}]
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%7.1f %7.1f %7.1f" [lindex $sorted 0] $mean [lindex $sorted end]]
}

set partition_pins [get_pins -of_objects [get_cells -filter "ref_name==reoc_part" *] \
                      -filter "name==clk_core"]
set register_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "reoc_part"} {
    lappend register_pins $pin
  }
}
set summary [open $::env(REPORTS_DIR)/global_route_summary.txt a]
puts $summary [format "%-24s %7s %7s %7s" "clk_core arrival (ps)" min mean max]
puts $summary [format "%-24s %s" "partition pins at SS" [arrival_range $partition_pins arrival_max_rise]]
puts $summary [format "%-24s %s" "top registers at SS" [arrival_range $register_pins arrival_max_rise]]
puts $summary [format "%-24s %s" "partition pins at FF" [arrival_range $partition_pins arrival_min_rise]]
puts $summary [format "%-24s %s" "top registers at FF" [arrival_range $register_pins arrival_min_rise]]
close $summary
