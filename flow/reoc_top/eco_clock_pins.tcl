# ----------------------------------------------------------------------
# eco_clock_pins.tcl  delay stages on the partitions' clock pins and
#                     on top registers across the pins
# ----------------------------------------------------------------------

# Sourced by flow/reoc_top/eco_slew.tcl, in the top ECO's hook ahead of
# repair_design, with the routed top's extraction loaded at the corners
# slow (SS) and fast (FF).
#
# Each copy of the partition clocks its port registers at the same delay
# after its clock pin, but the top's tree reaches the eight pins at
# different times, and the top's registers at the other end of the
# partition paths differ again. Here each partition pin gets the count
# of delay stages that brings its crossing register pairs nearest
# together at both corners, from this database's own arrivals:
#
# - the routed partition's hand-off lists each port register with its
#   port and its early and late clock arrival at SS and FF
#   (reoc_part_port_registers_*.txt beside the views,
#   flow/lib/write_views.tcl);
# - each partition pin's paths give the top register at the other end
#   (the worst path to each partition input pin, and the worst path from
#   the partition's clock pin to each top endpoint), and the extraction
#   gives that register's clock arrival, late at SS and early at FF;
# - a pair's skew is the partition register's arrival (the pin's
#   arrival plus the register's arrival in the partition) less the top
#   register's, late at SS and early at FF. Flat timing reads the
#   midpoint of early and late (derates and early and late slews part
#   them), so the skew is divided by the partition's ratio of late (SS)
#   or early (FF) arrival to that midpoint. Read on R45's routed top
#   against R45's flat timing, pair by pair, this came out 0 to 6 ps
#   under flat timing at SS and within 4.4 ps of it at FF.
#
# Stages go in on trial one at a time, each at the input of the
# partition pin's tap driver, beside it in the trunk column, so that the
# tap driver still drives the pin. After each one the pin's arrival is
# read again at both corners, until a stage no longer lowers the
# carrier's worst pair skew (the larger of SS and FF). The trial stages
# are then all taken out and the best count put in afresh. A stage only
# shifts a partition's registers against the top's, so the paths inside
# each level keep their timing; the ECO's repair then covers the paths
# across the pins. Flat timing (make flat-timing) measures the result.

set eco_pin_cell       BUFx2_ASAP7_75t_L
set eco_pin_max_stages 4

# Port registers of the partition at each corner: port -> arrivals
set eco_pin_ports [dict create]
foreach corner {SS FF} {
  set file [file join $::env(REOC_VIEWS) reoc_part_port_registers_$corner.txt]
  if {![file exists $file]} {
    error "eco_clock_pins: no $file; the routed partition's hand-off writes it"
  }
  set channel [open $file]
  set rows 0
  set sum_time 0.0
  set sum_mid 0.0
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> port pin early late]} {
      error "eco_clock_pins: unparsed line in $file: $line"
    }
    set time [expr {$corner eq "SS" ? $late : $early}]
    dict lappend eco_pin_ports $corner,$port $time
    set sum_time [expr {$sum_time + $time}]
    set sum_mid [expr {$sum_mid + ($early + $late) / 2.0}]
    incr rows
  }
  close $channel
  if {$rows == 0 || $sum_mid <= 0} {
    error "eco_clock_pins: no port register in $file"
  }
  set eco_pin_ratio($corner) [expr {$sum_time / $sum_mid}]
  puts [format "eco_clock_pins: %d port registers at %s from %s, derated arrival %.4f of the midpoint" \
          $rows $corner $file $eco_pin_ratio($corner)]
}

# Clock arrival of a pin, late at SS and early at FF
proc eco_pin_arrival {pin corner} {
  if {$corner eq "SS"} {
    set time [get_property $pin arrival_max_rise]
  } else {
    set time [get_property $pin arrival_min_rise]
  }
  if {![string is double -strict $time] || abs($time) >= 1e29} {
    error "eco_clock_pins: no clock arrival at [get_full_name $pin] at $corner"
  }
  return $time
}

# The clock pin of a register, or "" for a port or a partition pin
proc eco_pin_register_clock {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return ""
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [string match "gen_carrier*.u_part" [get_full_name $cell]]} {
    return ""
  }
  set clock [get_pins -quiet -of_objects $cell -filter "is_clock==1"]
  if {[llength $clock] != 1} {
    return ""
  }
  return $clock
}

# Crossing register pairs of one carrier: a list of {port top_clock_pin}
proc eco_pin_pairs {carrier} {
  set part "gen_carrier\[$carrier\].u_part"
  set pairs {}
  set inputs {}
  foreach pin [get_pins -quiet "$part/*" -filter "direction==input"] {
    set port [get_property $pin lib_pin_name]
    if {$port ne "clk_core" && $port ne "scan_en"} {
      lappend inputs $pin
    }
  }
  foreach path [find_timing_paths -to $inputs -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set top [eco_pin_register_clock [get_property $path startpoint]]
    if {$top ne ""} {
      lappend pairs [list [get_property [get_property $path endpoint] lib_pin_name] $top]
    }
  }
  foreach path [find_timing_paths -from [get_pins "$part/clk_core"] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set top [eco_pin_register_clock [get_property $path endpoint]]
    if {$top eq ""} {
      continue
    }
    # the partition's output pin is the path's second point
    set port ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first "$part/" $name] == 0 && [get_property $pin direction] eq "output"} {
        set port [get_property $pin lib_pin_name]
        break
      }
    }
    if {$port eq ""} {
      error "eco_clock_pins: no output pin of $part on the path to [get_full_name [get_property $path endpoint]]"
    }
    lappend pairs [list $port $top]
  }
  return $pairs
}

# Take out a stage that insert_buffer returned. remove_buffers with no
# instance would take out every buffer, so the stage is checked first.
proc eco_pin_remove {buffer} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst $buffer]
  set name [$inst getName]
  if {[$block findInst $name] eq "NULL" || [[$inst getMaster] getName] ne $::eco_pin_cell} {
    error "eco_clock_pins: stage $name not found"
  }
  remove_buffers [list $buffer]
  if {[$block findInst $name] ne "NULL"} {
    error "eco_clock_pins: stage $name was not taken out"
  }
}

# Worst pair skew of a carrier at both corners with its pin at the
# given arrivals: {worst worst_SS worst_FF}
proc eco_pin_cost {rows pin_ss pin_ff} {
  set worst(SS) 0.0
  set worst(FF) 0.0
  foreach row $rows {
    lassign $row corner part top
    set pin [expr {$corner eq "SS" ? $pin_ss : $pin_ff}]
    set skew [expr {abs($pin + $part - $top) / $::eco_pin_ratio($corner)}]
    if {$skew > $worst($corner)} {
      set worst($corner) $skew
    }
  }
  return [list [expr {max($worst(SS), $worst(FF))}] $worst(SS) $worst(FF)]
}

# Insert the given stage ahead of the tap driver of a partition's clock
# pin, beside it: the stage
proc eco_pin_insert {pin carrier stage} {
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
  set buffer [insert_buffer -buffer_cell $::eco_pin_cell -load_pins $input \
    -location [list [expr {double($x) / $::eco_pin_dbu}] [expr {double($y) / $::eco_pin_dbu}]] \
    -buffer_name eco_clock_pin_${carrier}_$stage -net_name eco_net_clock_pin_${carrier}_$stage]
  if {[llength $buffer] != 1} {
    error "eco_clock_pins: no stage inserted ahead of [$driver_inst getName]"
  }
  return $buffer
}

set eco_pin_count 0
# each top register's pairs at each corner:
# clock pin -> {corner partition_register_delay carrier}
set eco_top_rows [dict create]
set eco_pin_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
for {set carrier 0} {$carrier < 8} {incr carrier} {
  set pin_name "gen_carrier\[$carrier\].u_part/clk_core"
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "eco_clock_pins: no pin $pin_name"
  }
  # each pair at each corner: {corner partition_register_delay top_arrival}
  set rows {}
  set pairs [eco_pin_pairs $carrier]
  foreach pair $pairs {
    lassign $pair port top
    foreach corner {SS FF} {
      if {![dict exists $eco_pin_ports $corner,$port]} {
        error "eco_clock_pins: the partition lists no register on port $port at $corner"
      }
      set top_time [eco_pin_arrival $top $corner]
      foreach time [dict get $eco_pin_ports $corner,$port] {
        lappend rows [list $corner $time $top_time]
        dict lappend eco_top_rows [get_full_name $top] [list $corner $time $carrier]
      }
    }
  }
  if {[llength $pairs] == 0} {
    error "eco_clock_pins: no register pair across the pins of $pin_name"
  }
  set base_ss [eco_pin_arrival $pin SS]
  set base_ff [eco_pin_arrival $pin FF]
  set cost [eco_pin_cost $rows $base_ss $base_ff]
  puts [format "eco_clock_pins: %s, %d register pairs, arrival %.1f ps at SS and %.1f at FF, worst pair skew %.1f at SS and %.1f at FF" \
          $pin_name [llength $pairs] $base_ss $base_ff [lindex $cost 1] [lindex $cost 2]]
  # trial stages, then all taken out and the chosen count put in afresh:
  # a net left between a kept stage and one taken out gets no routing
  # guide from the incremental global route (found on the first run of
  # this ECO, three pin nets unrouted)
  set costs [list $cost]
  set times [list [list $base_ss $base_ff]]
  set buffers {}
  set stages 0
  while {[llength $buffers] < $eco_pin_max_stages} {
    set stage [expr {[llength $buffers] + 1}]
    lappend buffers [eco_pin_insert $pin $carrier $stage]
    set new_ss [eco_pin_arrival $pin SS]
    set new_ff [eco_pin_arrival $pin FF]
    set new_cost [eco_pin_cost $rows $new_ss $new_ff]
    lappend costs $new_cost
    lappend times [list $new_ss $new_ff]
    puts [format "eco_clock_pins: %s, trial of %d stages (+%.1f ps at SS, +%.1f at FF): worst pair skew %.1f at SS and %.1f at FF" \
            $pin_name $stage [expr {$new_ss - $base_ss}] [expr {$new_ff - $base_ff}] \
            [lindex $new_cost 1] [lindex $new_cost 2]]
    if {[lindex $new_cost 0] >= [lindex $costs $stages 0]} {
      break
    }
    set stages $stage
  }
  foreach buffer [lreverse $buffers] {
    eco_pin_remove $buffer
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [eco_pin_insert $pin $carrier $stage]
    # the tap driver's input net is now the new stage's output
    set output [[sta::sta_to_db_inst $buffer] findITerm Y]
    [$output getNet] setSigType CLOCK
    incr eco_pin_count
  }
  set cost [eco_pin_cost $rows [eco_pin_arrival $pin SS] [eco_pin_arrival $pin FF]]
  set after_ss [eco_pin_arrival $pin SS]
  set after_ff [eco_pin_arrival $pin FF]
  puts [format "eco_clock_pins: %s, %d stages, arrival %.1f -> %.1f ps at SS and %.1f -> %.1f at FF, worst pair skew %.1f at SS and %.1f at FF" \
          $pin_name $stages $base_ss $after_ss $base_ff $after_ff [lindex $cost 1] [lindex $cost 2]]
}
puts "eco_clock_pins: $eco_pin_count delay stages"

# ----------------------------------------------------------------------
# Delay stages on top registers
# ----------------------------------------------------------------------

# A pin's stages move all of a partition's registers at once, and a
# partition's port registers run later at FF, against the top's, than at
# SS, so a pin whose pairs span more than twice the limit, or sit off
# centre at one corner, keeps pairs over it. Top registers can then take
# BUFx2 stages ahead of their clock pins, beside them, in two passes:
#
# 1. Each top register whose worst pair (the larger of SS and FF) is over
#    eco_reg_limit takes up to eco_reg_max_stages stages on trial, each
#    measured as it goes in, and all are taken out again. The least worst
#    pair that each register reaches sets the floor: the largest of them
#    over all such registers, which no stage count brings lower.
# 2. Only registers whose worst pair is over that floor take stages, the
#    fewest that bring it to the floor (0.5 ps of tolerance), by the
#    costs measured on trial, put in afresh and measured again.
#
# So the worst pair across the pins falls as far as the top registers'
# stages allow, with as few stages as that needs. Setup and hold of the
# paths that they move are left to the ECO's repair and the touch-up.
set eco_reg_limit      30.0
set eco_reg_max_stages 2

# Worst pair skew of a top register at its arrivals: {worst SS FF}
proc eco_reg_cost {rows top_ss top_ff} {
  set worst(SS) 0.0
  set worst(FF) 0.0
  foreach row $rows {
    lassign $row corner part carrier
    set pin [get_pins "gen_carrier\[$carrier\].u_part/clk_core"]
    set top [expr {$corner eq "SS" ? $top_ss : $top_ff}]
    set skew [expr {abs([eco_pin_arrival $pin $corner] + $part - $top) / $::eco_pin_ratio($corner)}]
    if {$skew > $worst($corner)} {
      set worst($corner) $skew
    }
  }
  return [list [expr {max($worst(SS), $worst(FF))}] $worst(SS) $worst(FF)]
}

# Insert a stage ahead of a register's clock pin: the stage
proc eco_reg_insert {clock} {
  set iterm [lindex [sta::sta_to_db_pin $clock] 0]
  lassign [[$iterm getInst] getLocation] x y
  set buffer [insert_buffer -buffer_cell $::eco_pin_cell -load_pins $clock \
    -location [list [expr {double($x) / $::eco_pin_dbu}] [expr {double($y) / $::eco_pin_dbu}]] \
    -buffer_name eco_clock_reg_ -net_name eco_net_clock_reg_]
  if {[llength $buffer] != 1} {
    error "eco_clock_pins: no stage inserted ahead of [get_full_name $clock]"
  }
  return $buffer
}

# Pass 1: the least worst pair of each register over the limit
set eco_reg_floor 0.0
set eco_reg_floor_name "the limit"
set eco_reg_trials [dict create]
foreach name [lsort [dict keys $eco_top_rows]] {
  set clock [get_pins $name]
  set rows [dict get $eco_top_rows $name]
  set costs [list [eco_reg_cost $rows [eco_pin_arrival $clock SS] [eco_pin_arrival $clock FF]]]
  if {[lindex $costs 0 0] <= $eco_reg_limit} {
    continue
  }
  set buffers {}
  for {set stage 1} {$stage <= $eco_reg_max_stages} {incr stage} {
    lappend buffers [eco_reg_insert $clock]
    lappend costs [eco_reg_cost $rows [eco_pin_arrival $clock SS] [eco_pin_arrival $clock FF]]
  }
  foreach buffer [lreverse $buffers] {
    eco_pin_remove $buffer
  }
  set least [tcl::mathfunc::min {*}[lmap cost $costs {lindex $cost 0}]]
  if {$least > $eco_reg_floor} {
    set eco_reg_floor $least
    set eco_reg_floor_name $name
  }
  dict set eco_reg_trials $name $costs
}
if {$eco_reg_floor < $eco_reg_limit} {
  set eco_reg_floor $eco_reg_limit
  set eco_reg_floor_name "the limit"
}
puts [format "eco_clock_pins: %d top registers over %.1f ps, floor %.1f ps (%s)" \
        [dict size $eco_reg_trials] $eco_reg_limit $eco_reg_floor $eco_reg_floor_name]

# Pass 2: the fewest stages that bring each register to the floor
set eco_reg_count 0
set eco_reg_registers 0
foreach name [dict keys $eco_reg_trials] {
  set clock [get_pins $name]
  set costs [dict get $eco_reg_trials $name]
  set first [lindex $costs 0]
  set base_ss [eco_pin_arrival $clock SS]
  set base_ff [eco_pin_arrival $clock FF]
  set stages 0
  while {[lindex $costs $stages 0] > $eco_reg_floor + 0.5 && $stages < $eco_reg_max_stages
         && [lindex $costs [expr {$stages + 1}] 0] < [lindex $costs $stages 0] - 0.5} {
    incr stages
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [eco_reg_insert $clock]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    incr eco_reg_count
  }
  # A net that a stage went onto or came off is timed from then on with
  # the placement's estimate in place of the extraction, so a register
  # can read a little differently from its trial.
  set cost [eco_reg_cost [dict get $eco_top_rows $name] [eco_pin_arrival $clock SS] [eco_pin_arrival $clock FF]]
  if {$stages > 0} {
    incr eco_reg_registers
    puts [format "eco_clock_pins: %s, %d stages, arrival %.1f -> %.1f ps at SS and %.1f -> %.1f at FF, worst pair skew %.1f -> %.1f at SS and %.1f -> %.1f at FF (%.1f on trial)" \
            $name $stages $base_ss [eco_pin_arrival $clock SS] $base_ff [eco_pin_arrival $clock FF] \
            [lindex $first 1] [lindex $cost 1] [lindex $first 2] [lindex $cost 2] [lindex $costs $stages 0]]
  }
}
puts "eco_clock_pins: $eco_reg_count delay stages on $eco_reg_registers top registers"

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
