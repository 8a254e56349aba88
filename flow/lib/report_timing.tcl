# ----------------------------------------------------------------------
# report_timing.tcl  setup at SS, hold at FF, cells and Vt
# ----------------------------------------------------------------------

# Run by make through ORFS, which sets CORNERS and the Liberty lists.
# REOC_DB, REOC_SDC and REOC_REPORTS name the database, the committed
# SDC and the report folder.

source [file join [file dirname [info script]] reoc.tcl]

set reports $::env(REOC_REPORTS)
file mkdir $reports

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(REOC_DB)
read_sdc $::env(REOC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 20 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_ss.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
  -fields {slew cap fanout input_pins} -digits 1 > $reports/hold_ff.rpt
check_setup -verbose > $reports/check_setup.rpt

set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns  [worst_slack -min -corner fast]
set hold_tns  [total_negative_slack -min -corner fast]

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

set counts [reoc::cell_counts]
lassign [reoc::utilization] utilization cell_area macro_area core_area

set summary [open $reports/summary.txt w]
foreach {label value} [list \
    "setup WNS at SS (ps)"   [format %.1f $setup_wns] \
    "setup TNS at SS (ps)"   [format %.1f $setup_tns] \
    "hold WNS at FF (ps)"    [format %.1f $hold_wns] \
    "hold TNS at FF (ps)"    [format %.1f $hold_tns] \
    "standard cells"         [dict get $counts cells] \
    "flops"                  [dict get $counts flops] \
    "scan flops"             [dict get $counts scan] \
    "SLVT cells"             [dict get $counts slvt] \
    "SLVT share (%)"         [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]] \
    "cell area (um2)"        [format %.1f $cell_area] \
    "macro area (um2)"       [format %.1f $macro_area] \
    "core area (um2)"        [format %.1f $core_area] \
    "utilization (%)"        [format %.2f $utilization]] {
  puts $summary [format "%-24s %s" $label $value]
}
close $summary

set channel [open $reports/summary.txt]
puts [read $channel]
close $channel
