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

# Only new and resized cells may move, so that every other wire stays
# valid and the router reroutes only the nets that changed.
proc reoc_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [$inst getName]/[[$pin getMTerm] getName] {*}[$inst getLocation]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set before [reoc_state $block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_design
repair_timing -hold -hold_margin $::env(REOC_ECO_HOLD_MARGIN) -verbose

# A resized cell has to be free to move off its neighbours.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
puts "eco: [llength $touched] new or resized cells"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ----------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------

# Nets whose pins changed or moved, and every net of a cell within the
# margin of a new or resized one. The router stopped on untouched pins
# beside new cells (DRT-1231) when only the changed nets were free.
proc reoc_near {block touched margin} {
  set margin [reoc_dbu $margin]
  set boxes {}
  foreach inst $touched {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return $nets
}

proc reoc_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc reoc_free {nets} {
  set count 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set after [reoc_state $block]
set nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    dict set nets $name $net
  }
}
puts "eco: [dict size $nets] nets changed"
set nets [dict merge $nets [reoc_near $block $touched $::env(REOC_ECO_MARGIN)]]
puts "eco: [reoc_free $nets] wires removed from [dict size $nets] nets"

global_route -end_incremental

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------

set route_args [list -output_drc $reports/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed route stopped ($message), freeing the wires within 3 um"
  puts "eco: [reoc_free [reoc_near $block $touched 3.0]] more wires removed"
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

reoc_extract $spef
reoc_report after

write_db $::env(RESULTS_DIR)/5_route.odb
