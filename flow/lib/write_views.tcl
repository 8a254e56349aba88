# ----------------------------------------------------------------------
# write_views.tcl  abstract LEF and one Liberty corner of a block
# ----------------------------------------------------------------------

# Run by make through ORFS (make run), once for each corner, so that a
# view never mixes the corners' clock-to-output. REOC_DB, REOC_SDC,
# REOC_CORNER (SS, TT or FF), REOC_VIEWS and, for a routed block,
# REOC_SPEF name the inputs and the output folder.

set corner $::env(REOC_CORNER)
set design $::env(DESIGN_NAME)
file mkdir $::env(REOC_VIEWS)

set libraries [dict create SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES]
source $::env(PLATFORM_TCL)
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(REOC_DB)

# no driving cell on the clock port, which the model would count into
# every arc
set ::reoc_views 1

# A routed block brings its tree and that corner's SPEF (REOC_SPEF).
# A block with its tree but no routes (REOC_PROPAGATED = 1, from the
# global-route database) is estimated from placement with the tree's
# propagated clock. The placed one is estimated with an ideal clock.
if {[info exists ::env(REOC_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(REOC_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(REOC_SPEF)
} elseif {[info exists ::env(REOC_PROPAGATED)] && $::env(REOC_PROPAGATED)} {
  set ::clock_tree_built 1
  read_sdc $::env(REOC_SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the tree was built for clock wires on M5, as the routed block has
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_sdc $::env(REOC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(REOC_VIEWS)/${design}_$corner.lib

# Port register insertion
# A routed block also gives the mean clock arrival at the registers on
# its port paths, which the top's tree matches at the pins. The view's
# clock tree path attributes span every register of the block.
if {[info exists ::env(REOC_SPEF)]} {
  set clock_pins {}
  # Each port register with its port and its early and late clock
  # arrival, from which the top's routed ECO sets its delay on the
  # partitions' clock pins (flow/reoc_top/eco_clock_pins.tcl).
  set port_rows {}
  # scan_en reaches every scan flop, so it is left out
  foreach path [find_timing_paths -from [get_ports -quiet {req_* desc_* rst_core_n scan_in*}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set register [get_cells -quiet -of_objects [get_property $path endpoint]]
    set pins [get_pins -quiet -of_objects $register -filter "is_clock==1"]
    lappend clock_pins {*}$pins
    foreach pin $pins {
      lappend port_rows [list [get_full_name [get_property $path startpoint]] $pin]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set register [get_cells -quiet -of_objects [get_property $path startpoint]]
    set pins [get_pins -quiet -of_objects $register -filter "is_clock==1"]
    lappend clock_pins {*}$pins
    foreach pin $pins {
      lappend port_rows [list [get_full_name [get_property $path endpoint]] $pin]
    }
  }
  set channel [open $::env(REOC_VIEWS)/${design}_port_registers_$corner.txt w]
  puts $channel "# $design at $corner, written by flow/lib/write_views.tcl from the routed block:"
  puts $channel "# port, clock pin of its register, early and late clock arrival (ps)"
  foreach row [lsort -unique $port_rows] {
    lassign $row port pin
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) >= 1e29} {
      error "write_views: no clock arrival at [get_full_name $pin]"
    }
    puts $channel [format "%s %s %.2f %.2f" $port [get_full_name $pin] $early $late]
  }
  close $channel
  set times {}
  foreach pin [lsort -unique $clock_pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  set channel [open $::env(REOC_VIEWS)/${design}_port_clock_$corner.txt w]
  puts $channel [format "port_registers %d" [llength $times]]
  puts $channel [format "mean_arrival_ps %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  close $channel
}

# The partition occupies M1 to M6, so the top crosses it on M7 only.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(REOC_VIEWS)/$design.lef
}
