# ----------------------------------------------------------------------
# eco_repair.tcl  slew and hold repair on a routed block
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(REOC_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

proc reoc_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc reoc_report {label} {
  puts [format "eco: %s, setup %.1f ps at SS, hold %.1f ps at FF, hold TNS %.1f ps" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
    [total_negative_slack -min -corner fast]]
  report_check_types -max_slew -max_capacitance -violators
}

set spef $::env(RESULTS_DIR)/5_route_eco.spef
reoc_extract $spef
reoc_report before

# ----------------------------------------------------------------------
# Repair with the routed cells locked
# ----------------------------------------------------------------------

# Only new and resized cells may move, so that the rest of the block
# keeps its placement and its timing.
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(REOC_ECO_HOLD_MARGIN) -verbose

# A resized cell has to be free to move off its neighbours.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr touched
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco: $touched new or resized cells"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

# The router routes every net that has guides, and the database keeps
# the guides of every net, so it routed the unchanged nets again over
# their own wires: 351,000 markers in the first pass of the top, and
# 389,000 in the partition's with the guides of the unchanged nets
# removed. Every signal wire is removed instead, and the whole block is
# routed again on the guides.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires removed from $removed nets"

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patches, so the database is written
# first. Written after extraction (run R17), it had no patch, and the
# routing check found 15,710 minimum-area and corner-spacing misses.
write_db $::env(RESULTS_DIR)/5_route.odb

reoc_extract $spef
reoc_report after
