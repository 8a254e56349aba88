# ----------------------------------------------------------------------
# eco_clock_pins.tcl  delay stages on the partitions' clock pins
# ----------------------------------------------------------------------

# Sourced by flow/reoc_top/eco_slew.tcl, in the top ECO's hook ahead of
# repair_design, with the routed top's extraction loaded.
#
# Flat timing of the routed top R35 with eight copies of the routed
# partition R30 (make flat-timing, reports crossing_pairs) clocked the
# top's registers on partition paths 35 ps after the partitions' port
# registers at SS (median of 776 pairs into the partitions) and about
# 3 ps before them at FF (2,937 pairs out of them). Paths into
# partition 7 missed setup by 18.2 ps at SS, paths out of partition 2
# missed hold by 8.5 ps at FF, and the worst pair was 82.0 ps apart.
# The partitions' own arrivals differ by up to 36 ps, so each partition
# pin gets its own delay: the count of stages below is the one that
# gave the best worst slack across that partition's pins at both
# corners in those reports, with a stage taken as 21 ps at SS and
# 13 ps at FF (a BUFx2 driving one buffer input). Expected worst slack
# of the crossing paths after the change, from the same reports:
# carrier 0 +26, 1 +21, 2 +17, 3 +30, 4 +9, 5 +17, 6 +14, 7 +3 ps, and
# worst pair skew 56 ps (partition 5, left as it is). A partition's delay only shifts its
# registers against the top's, so the paths inside each level keep
# their timing; the ECO's hold repair then covers the shift paths into
# the partitions, which lose up to 26 ps at FF.
#
# Each stage goes in at the input of the partition pin's tap driver,
# beside it in the trunk column, so that the tap driver still drives
# the pin.

set eco_pin_cell   BUFx2_ASAP7_75t_L
set eco_pin_stages {0 1  1 1  2 2  3 2  4 0  5 0  6 1  7 1}

set eco_pin_count 0
set eco_pin_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach {carrier stages} $eco_pin_stages {
  set pin_name "gen_carrier\[$carrier\].u_part/clk_core"
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "eco_clock_pins: no pin $pin_name"
  }
  set before [get_property $pin arrival_max_rise]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "eco_clock_pins: [get_full_name $net] has no single driver"
    }
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set input [get_pins -quiet "[$driver_inst getName]/A"]
    if {[llength $input] != 1} {
      error "eco_clock_pins: [$driver_inst getName] is no buffer with an input A"
    }
    lassign [$driver_inst getLocation] x y
    incr eco_pin_count
    set name eco_clock_pin_${carrier}_$stage
    insert_buffer -buffer_cell $eco_pin_cell -load_pins $input \
      -location [list [expr {double($x) / $eco_pin_dbu}] [expr {double($y) / $eco_pin_dbu}]] \
      -buffer_name $name -net_name eco_net_clock_pin_${carrier}_$stage
    # the tap driver's input net is now the new stage's output
    set new_net [sta::sta_to_db_net [get_nets -of_objects $input]]
    $new_net setSigType CLOCK
  }
  set after [get_property $pin arrival_max_rise]
  puts [format "eco_clock_pins: %s, %d stages, arrival %.1f -> %.1f ps" $pin_name $stages $before $after]
}
puts "eco_clock_pins: $eco_pin_count delay stages"

# ----------------------------------------------------------------------
# Hold margin into the partitions
# ----------------------------------------------------------------------

# The top's timing reads a partition's input hold checks from its
# Liberty view. Flat timing with all eight copies and their own SPEF
# (make flat-timing, release run R40) found the paths across the pins
# into partition 7 at +0.2 ps of hold at FF, where the top's sign-off,
# which reads the views, found no hold path under +3.4 ps, and 3.2 ps
# worse again with revision B's partition, whose routed ECO clocks the
# capturing register later (-3.0 ps). Hold inside a block read 4 to 6
# ps worse in flat timing than alone (signoff help closing, asap7). The ECO's hold repair
# therefore holds the paths into the partitions to
# REOC_ECO_PIN_HOLD_MARGIN more than the rest: the flow SDC's hold
# uncertainty grows by it at the partitions' clock pins, which are the
# capturing clock pins of those checks. Paths out of the partitions and
# inside the top keep the flow SDC's margin. Only the flow sees it;
# sign-off reads its own SDC.
set eco_pin_hold [expr {[info exists ::env(REOC_ECO_PIN_HOLD_MARGIN)] ? $::env(REOC_ECO_PIN_HOLD_MARGIN) : 0}]
if {$eco_pin_hold > 0} {
  # the flow SDC's own hold uncertainty on clk_core
  set eco_pin_channel [open $::env(REOC_FLOW_SDC)]
  set eco_pin_sdc [read $eco_pin_channel]
  close $eco_pin_channel
  if {![regexp -line {^set_clock_uncertainty -hold\s+([0-9.]+)\s+\[get_clocks clk_core\]} $eco_pin_sdc -> eco_pin_base]} {
    error "eco_clock_pins: no hold uncertainty on clk_core in $::env(REOC_FLOW_SDC)"
  }
  set eco_pin_pins {}
  for {set carrier 0} {$carrier < 8} {incr carrier} {
    set pin [get_pins -quiet "gen_carrier\[$carrier\].u_part/clk_core"]
    if {[llength $pin] != 1} {
      error "eco_clock_pins: no pin gen_carrier\[$carrier\].u_part/clk_core"
    }
    lappend eco_pin_pins $pin
  }
  set_clock_uncertainty -hold [expr {$eco_pin_base + $eco_pin_hold}] $eco_pin_pins
  puts [format "eco_clock_pins: hold uncertainty %.1f ps at the partitions' clock pins (%.1f + %.1f)" \
          [expr {$eco_pin_base + $eco_pin_hold}] $eco_pin_base $eco_pin_hold]
}
