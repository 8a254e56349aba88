# ----------------------------------------------------------------------
# touchup.tcl  threshold-voltage touch-up of a routed block
# ----------------------------------------------------------------------

# The last few hold misses and slew misses of a routed block are mended
# here by swapping cells between threshold-voltage flavours. The kit's
# flavours of a cell share one layout and differ only in their
# threshold-voltage layers (the three asap7sc7p5t LEF libraries), so no
# cell moves and no wire changes: the routed database keeps every wire,
# patch and via, and only the new GDS differs.
#
# Run by make through ORFS, one corner in a session, as sign-off times
# them (with several corners loaded the flow's timer mixes their clock
# latencies: the top's scan_in paths read -16.4 ps there and pass at
# sign-off). REOC_PHASE is one of:
#
#   extract  extraction of the routed database to REOC_SPEF; the
#            database is not written, since extraction drops the
#            router's patches
#   slew     SS: drivers of nets over the slew limit go to a faster
#            flavour, where that lowers the slew
#   hold     FF, one sign-off mode: cells on hold paths under
#            REOC_HOLD_MARGIN go to a slower flavour; a swap stays only
#            if it lowers the shortfall summed over those paths
#   check    FF, one sign-off mode: hold is reported
#   apply    SS, one sign-off mode: every swap is applied, setup is
#            checked against REOC_SETUP_FLOOR and slew reported, and
#            with REOC_OUT_DB set the database is written
#
# REOC_DB, REOC_SDC (one sign-off mode), REOC_SPEF and REOC_SWAPS name
# the inputs and outputs; REOC_SWAPS holds one "instance master" line a
# swap and is read by every phase after the first. REOC_VT_ORDER lists
# the flavours from fast to slow. The regular flavour (R), which the
# flow's earlier stages do not use, comes in with ASAP7_USE_VT on make's
# command line (its Liberty) and REOC_EXTRA_LEF (its LEF library, read
# into the database once).

set phase   $::env(REOC_PHASE)
set swaps_file $::env(REOC_SWAPS)
set order [expr {[info exists ::env(REOC_VT_ORDER)] ? $::env(REOC_VT_ORDER) : "SL L"}]
set corner [dict get {extract SS slew SS hold FF check FF apply SS} $phase]
set libraries [dict create SS SLOW_LIB_FILES FF FAST_LIB_FILES]

source $::env(PLATFORM_TCL)
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
read_db $::env(REOC_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
if {[info exists ::env(REOC_EXTRA_LEF)] && [$db findLib [file rootname [file tail $::env(REOC_EXTRA_LEF)]]] eq "NULL"} {
  read_lef -library $::env(REOC_EXTRA_LEF)
}

if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REOC_SPEF)
  puts "touchup: extracted to $::env(REOC_SPEF)"
  exit
}

# The parasitics go first: the SDC's port budgets count from the mean
# clock arrival that it measures when it is read.
read_spef $::env(REOC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REOC_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------

# Cells are named BASE_ASAP7_75t_FLAVOUR.
proc reoc_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# The next flavour in the given direction (1 slower, -1 faster), or "".
proc reoc_next {master step} {
  global db order
  set parts [reoc_flavour $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base flavour
  set index [lsearch -exact $order $flavour]
  if {$index < 0} {
    return ""
  }
  set next [lindex $order [expr {$index + $step}]]
  if {$next eq "" || [expr {$index + $step}] < 0} {
    return ""
  }
  set name $base$next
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

# Swaps of earlier phases, in order; a later line for an instance wins.
set swaps [dict create]
if {$phase ne "slew" && [file exists $swaps_file]} {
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
set fixed [dict keys $swaps]
puts "touchup: $phase at $corner, [dict size $swaps] swaps read"

proc reoc_write_swaps {} {
  global swaps swaps_file
  set channel [open $swaps_file w]
  dict for {name master} $swaps {
    puts $channel "$name $master"
  }
  close $channel
}

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

if {$phase eq "slew"} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set count 0
  foreach {match pin slew slack} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $text] {
    set load [get_pins -quiet $pin]
    if {$load eq ""} {
      set load [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    }
    if {$load eq ""} {
      error "touchup: slew report names $pin, which is not found"
    }
    set net [get_nets -of_objects $load]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {[dict exists $swaps $name]} continue
      set master [get_property $inst ref_name]
      set faster [reoc_next $master -1]
      if {$faster eq ""} {
        puts "touchup: $pin at $slew ps, driver $name ($master) has no faster flavour"
        continue
      }
      reoc_swap $name $faster
      set after [get_property $load slew_max]
      if {$after < $slew} {
        dict set swaps $name $faster
        incr count
        puts [format "touchup: %s %s to %s, slew at %s %.1f to %.1f ps" $name $master $faster $pin $slew $after]
      } else {
        reoc_swap $name $master
      }
    }
  }
  report_check_types -max_slew -violators
  reoc_write_swaps
  puts "touchup: slew phase, $count drivers swapped"
  exit
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

set margin $::env(REOC_HOLD_MARGIN)

# Hold paths under the margin, each as its slack and the names of its
# candidate cells. Path objects do not outlive the next timing update,
# so each is read at once.
proc reoc_short {} {
  global margin
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend short [list [get_property $path slack] [reoc_candidates $path]]
  }
  return $short
}
proc reoc_trial_cost {} {
  global margin
  set cost 0.0
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cost [expr {$cost + $margin - [get_property $path slack]}]
  }
  return $cost
}
proc reoc_cost {short} {
  global margin
  set cost 0.0
  foreach entry $short {
    set cost [expr {$cost + $margin - [lindex $entry 0]}]
  }
  return $cost
}

# The cells of a hold path that could be slower: its data path's
# drivers, the launching register included, and with REOC_CLOCK_SWAPS
# set up to two clock cells ahead of the launching register. A slower
# data cell only lengthens the paths through it, so hold improves in
# every mode and only setup, checked when the swaps are applied, can
# lose. A later launching clock also delays the paths that its registers
# capture, in a mode that this session may not time (in reoc_part's
# trial a leaf buffer mended its func path and took a shift-mode scan
# path to -1.6 ps), so make runs the modes in turn with clock swaps and
# then in turn again without, when a swap can only help.
proc reoc_candidates {path} {
  set names {}
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne ""} {
        lappend names [get_full_name $inst]
      }
    }
  }
  if {![info exists ::env(REOC_CLOCK_SWAPS)] || !$::env(REOC_CLOCK_SWAPS)} {
    return [lsort -unique $names]
  }
  set inst [get_cells -quiet -of_objects [get_property [lindex $points 0] pin]]
  for {set level 0} {$level < 2 && $inst ne ""} {incr level} {
    # the clock input is CLK on registers and clock gates, A on buffers
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq ""} {
      set clock_pin [get_pins -quiet [get_full_name $inst]/A]
    }
    if {$clock_pin eq ""} break
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq ""} break
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq "" || [get_property $driver is_hierarchical]} break
    set inst [get_cells -quiet -of_objects $driver]
    if {$inst ne ""} {
      lappend names [get_full_name $inst]
    }
  }
  return [lsort -unique $names]
}

if {$phase eq "hold"} {
  set paths [reoc_short]
  set cost [reoc_cost $paths]
  puts [format "touchup: hold before, worst %.2f ps, %d paths under %s ps, shortfall %.2f ps" \
          [worst_slack -min] [llength $paths] $margin $cost]
  set count 0
  for {set round 0} {$round < 6 && [llength $paths] > 0} {incr round} {
    set tried [dict create]
    set gained 0
    foreach entry $paths {
      foreach name [lindex $entry 1] {
        if {[dict exists $tried $name] || [lsearch -exact $fixed $name] >= 0} continue
        dict set tried $name 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        set slower [reoc_next $master 1]
        if {$slower eq ""} continue
        reoc_swap $name $slower
        set trial_cost [reoc_trial_cost]
        if {$trial_cost < $cost - 0.01} {
          puts [format "touchup: %s %s to %s, shortfall %.2f to %.2f ps" $name $master $slower $cost $trial_cost]
          dict set swaps $name $slower
          set cost $trial_cost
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
  puts [format "touchup: hold after, worst %.2f ps, %d paths under %s ps, shortfall %.2f ps, %d swaps" \
          [worst_slack -min] [llength $paths] $margin $cost $count]
  report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 2
  reoc_write_swaps
  exit
}

# ----------------------------------------------------------------------
# Check and apply
# ----------------------------------------------------------------------

if {$phase eq "check"} {
  puts [format "touchup: check, %d swaps, hold %.2f ps at FF" [dict size $swaps] [worst_slack -min]]
  report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 2
  exit
}

if {$phase eq "apply"} {
  set setup [worst_slack -max]
  puts [format "touchup: apply, %d swaps, setup %.2f ps at SS" [dict size $swaps] $setup]
  report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 2
  report_check_types -max_slew -max_capacitance -violators
  if {$setup < $::env(REOC_SETUP_FLOOR)} {
    error "touchup: setup $setup ps is under the floor of $::env(REOC_SETUP_FLOOR) ps"
  }
  if {[info exists ::env(REOC_OUT_DB)]} {
    dict for {name master} $swaps {
      puts "touchup: swap $name $master"
    }
    write_db $::env(REOC_OUT_DB)
    puts "touchup: wrote $::env(REOC_OUT_DB)"
  }
  exit
}

error "touchup: unknown phase $phase"
