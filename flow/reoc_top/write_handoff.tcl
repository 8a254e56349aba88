# ----------------------------------------------------------------------
# write_handoff.tcl  reoc_top abstract LEF and one Liberty corner
# ----------------------------------------------------------------------

# Run by make through ORFS once for each corner, so that a view never
# mixes the corners' clock-to-output. REOC_VIEWS already names the
# partition's views in config.mk, so the output folder is REOC_HANDOFF.

set corner $::env(REOC_CORNER)
file mkdir $::env(REOC_HANDOFF)

set libraries [dict create SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES]
source $::env(PLATFORM_TCL)
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(REOC_DB)

# no driving cell on the clock ports, which the model would count into
# every arc
set ::reoc_views 1
set ::clock_tree_built 1
read_sdc $::env(REOC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REOC_SPEF)

write_timing_model -library_name reoc_top_$corner $::env(REOC_HANDOFF)/reoc_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(REOC_HANDOFF)/reoc_top.lef
}

# ----------------------------------------------------------------------
# Port register insertion
# ----------------------------------------------------------------------

# Mean clock arrival at the registers behind the functional ports, one
# line a clock, from which the chip counts the port budgets
set channel [open $::env(REOC_HANDOFF)/reoc_top_port_clock_$corner.txt w]
foreach {clock inputs outputs} {clk_core {req_* desc_*} {desc_* mask_*} pclk {apb_*} {apb_*}} {
  set clock_pins {}
  foreach path [find_timing_paths -from [get_ports $inputs -filter "direction==input"] \
                  -to [all_registers -clock $clock -data_pins] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set register [get_cells -quiet -of_objects [get_property $path endpoint]]
    lappend clock_pins {*}[get_pins -quiet -of_objects $register -filter "is_clock==1"]
  }
  foreach path [find_timing_paths -from [all_registers -clock $clock -clock_pins] \
                  -to [get_ports $outputs -filter "direction==output"] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set register [get_cells -quiet -of_objects [get_property $path startpoint]]
    lappend clock_pins {*}[get_pins -quiet -of_objects $register -filter "is_clock==1"]
  }
  set times {}
  foreach pin [lsort -unique $clock_pins] {
    lappend times [get_property $pin arrival_max_rise]
  }
  if {[llength $times] == 0} {
    error "write_handoff: no port registers on $clock"
  }
  puts $channel [format "%s port_registers %d mean_arrival_ps %.1f" $clock [llength $times] \
                   [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
close $channel
