# ----------------------------------------------------------------------
# report_eco.tcl  timing through the change-order cells
# ----------------------------------------------------------------------

# Run from the repository root in a plain openroad session, once for
# each corner (REOC_CORNER is SS or FF) with only that corner's Liberty.
# REOC_ECO_DB is the routed ECO database, REOC_ECO_REPORTS the folder.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(REOC_CORNER)
set reports  $::env(REOC_ECO_REPORTS)
file mkdir $reports

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${corner}_nldm_*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(REOC_ECO_DB)

set ::clock_tree_built 1
read_sdc constraints/reoc_part.flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------
# Paths through the new cells
# ----------------------------------------------------------------------

# Every path that starts, ends or passes at a cell the ECO added
set cells [get_cells {eco_* req_pdsch_e2*}]
set outputs [get_pins -of_objects $cells -filter "direction == output"]
set inputs  [get_pins {req_pdsch_e2*/D req_pdsch_e2*/SI}]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set report $reports/eco_${check}_$corner.rpt
  report_checks -path_delay $side -through $outputs -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay $side -to $inputs -group_path_count 4 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  set through [get_property [lindex [find_timing_paths -path_delay $side -through $outputs] 0] slack]
  set into    [get_property [lindex [find_timing_paths -path_delay $side -to $inputs] 0] slack]
  puts [format "eco: %s %-5s worst %6.1f ps through the new cells, %6.1f ps into req_pdsch_e2, %6.1f ps in the block" \
          $corner $check $through $into [worst_slack -$side]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
