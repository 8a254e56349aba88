# ----------------------------------------------------------------------
# touchup_setup.tcl  setup phase of the top's threshold-voltage touch-up
# ----------------------------------------------------------------------

# Run by make through ORFS between the slew and hold phases of
# flow/lib/touchup.tcl, at SS in one sign-off mode, on the same inputs
# (REOC_DB, REOC_SDC, REOC_SPEF, REOC_SWAPS, REOC_VT_ORDER,
# REOC_EXTRA_LEF). Cells on setup paths under REOC_SETUP_TARGET go to a
# faster flavour; a swap stays only if it lowers the shortfall summed
# over those paths. No cell moves and no wire changes. The hold phases
# that follow see every swap made here, and the apply phase checks
# setup against REOC_SETUP_FLOOR.
#
# The top's routed ECO of run R32 left the desc_valid path into
# partition 7 at +1.2 ps at SS (+10.7 before its reroute), on BUFx3
# repeaters of the low flavour; the apply phase stopped at the floor
# of 20 ps.

set target $::env(REOC_SETUP_TARGET)

# Paths into a partition pin must reach the target plus a margin. The
# partition's Liberty view carries no derate and starts its arcs at the
# view's own input slew, so flat timing of R35 read the descriptor path
# into partition 7 48 ps worse than this session (-18.2 against +36.7 ps
# at SS), and R37 missed there by 11.9 ps once its reroute left that
# path's BUFx3 repeaters in the low flavour.
set pin_margin [expr {[info exists ::env(REOC_SETUP_PIN_MARGIN)] ? $::env(REOC_SETUP_PIN_MARGIN) : 0}]
set order  [expr {[info exists ::env(REOC_VT_ORDER)] ? $::env(REOC_VT_ORDER) : "SL L"}]
set swaps_file $::env(REOC_SWAPS)

source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REOC_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
if {[info exists ::env(REOC_EXTRA_LEF)] && [$db findLib [file rootname [file tail $::env(REOC_EXTRA_LEF)]]] eq "NULL"} {
  read_lef -library $::env(REOC_EXTRA_LEF)
}
read_spef $::env(REOC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REOC_SDC)
set_propagated_clock [all_clocks]

# The faster flavour of a master (BASE_ASAP7_75t_FLAVOUR), or "".
proc reoc_faster {master} {
  global db order
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base flavour]} {
    return ""
  }
  set index [lsearch -exact $order $flavour]
  if {$index < 1} {
    return ""
  }
  set name $base[lindex $order [expr {$index - 1}]]
  if {[$db findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}
proc reoc_swap {name master} {
  global db block
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster $master]
  return $old
}

# Swaps of the earlier phases
set swaps [dict create]
if {[file exists $swaps_file]} {
  set channel [open $swaps_file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set swaps [lindex $line 0] [lindex $line 1]
    }
  }
  close $channel
}
dict for {name master} $swaps {
  reoc_swap $name $master
}
puts "touchup: setup at SS, [dict size $swaps] swaps read"

# Setup paths under the target, each as its slack and the cells that
# drive its data path (the launching register included).
proc reoc_short {} {
  global target pin_margin
  set short {}
  foreach path [find_timing_paths -path_delay max -slack_max [expr {$target + $pin_margin}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set wanted [reoc_target $path]
    if {[get_property $path slack] >= $wanted} {
      continue
    }
    set names {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne ""} {
          lappend names [get_full_name $inst]
        }
      }
    }
    lappend short [list [get_property $path slack] [lsort -unique $names] $wanted]
  }
  return $short
}
proc reoc_target {path} {
  global target pin_margin
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne "" && [get_property $cell ref_name] eq "reoc_part"} {
    return [expr {$target + $pin_margin}]
  }
  return $target
}
proc reoc_cost {short} {
  set cost 0.0
  foreach entry $short {
    set cost [expr {$cost + [lindex $entry 2] - [lindex $entry 0]}]
  }
  return $cost
}

set paths [reoc_short]
set cost [reoc_cost $paths]
puts [format "touchup: setup before, worst %.2f ps, %d paths under %s ps (%s ps into partition pins), shortfall %.2f ps" \
        [worst_slack -max] [llength $paths] $target [expr {$target + $pin_margin}] $cost]
set count 0
for {set round 0} {$round < 6 && [llength $paths] > 0} {incr round} {
  set tried [dict create]
  set gained 0
  foreach entry $paths {
    foreach name [lindex $entry 1] {
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [[$inst getMaster] getName]
      set faster [reoc_faster $master]
      if {$faster eq ""} continue
      reoc_swap $name $faster
      set trial [reoc_cost [reoc_short]]
      if {$trial < $cost - 0.01} {
        puts [format "touchup: %s %s to %s, shortfall %.2f to %.2f ps" $name $master $faster $cost $trial]
        dict set swaps $name $faster
        set cost $trial
        incr count
        incr gained
      } else {
        reoc_swap $name $master
      }
    }
  }
  if {$gained == 0} break
  set paths [reoc_short]
}
puts [format "touchup: setup after, worst %.2f ps, %d paths under %s ps (%s ps into partition pins), shortfall %.2f ps, %d swaps" \
        [worst_slack -max] [llength $paths] $target [expr {$target + $pin_margin}] $cost $count]
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 2

set channel [open $swaps_file w]
dict for {name master} $swaps {
  puts $channel "$name $master"
}
close $channel
