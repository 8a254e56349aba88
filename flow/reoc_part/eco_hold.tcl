# ----------------------------------------------------------------------
# eco_hold.tcl  hold repair on the routed partition
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]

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

set spef $::env(RESULTS_DIR)/5_route_eco.spef
reoc_extract $spef
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps at FF, hold TNS %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Nets are compared before and after, so that only the nets whose pins
# changed or moved lose their wires.
proc reoc_net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName] {*}[[$pin getInst] getLocation]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set before [reoc_net_state $block]

global_route -start_incremental
repair_timing -hold -hold_margin $::env(REOC_ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

set after [reoc_net_state $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental

# With the old wires of the unchanged nets in place, the router took
# them as its first solution and ended its first pass with 188,000
# markers (run R11). Every signal wire is removed instead, and the
# whole block is routed again on the incremental guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

reoc_extract $spef
puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps at FF, hold TNS %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

write_db $::env(RESULTS_DIR)/5_route.odb
