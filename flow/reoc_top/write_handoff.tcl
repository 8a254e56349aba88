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
