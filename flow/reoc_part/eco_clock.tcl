# ----------------------------------------------------------------------
# eco_clock.tcl  delay ahead of early port registers
# ----------------------------------------------------------------------

# Sourced by flow/lib/eco_repair.tcl on the routed partition, with its
# parasitics read.

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------
# Clock cells beside the macros
# ----------------------------------------------------------------------

# The M5 straps nearest a macro edge can fall over the halo, where no
# row takes their vias, and a leaf buffer 1.6 um east of M3 saw 7.2 mV
# (1.03%, R18). Clock buffers and gates within 2.5 um of a macro's east
# or west edge move out to 3.5 um, under the first strap pair.
set near_edge 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro [reoc::macros *] {
    set edge [$macro getBBox]
    if {$y < [$edge yMin] || $y > [$edge yMax]} {
      continue
    }
    # the routed cells are locked around the repair
    if {[$box xMin] >= [$edge xMax] && [$box xMin] < [$edge xMax] + [reoc::dbu 2.5]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$edge xMax] + [reoc::dbu 3.5]}] [lindex [$inst getLocation] 1]
    } elseif {[$box xMax] <= [$edge xMin] && [$box xMax] > [$edge xMin] - [reoc::dbu 2.5]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$edge xMin] - [reoc::dbu 3.5] - [$box getDX]}] [lindex [$inst getLocation] 1]
    } else {
      continue
    }
    incr near_edge
    puts "eco: clock cell [$inst getName] moved off the edge of [$macro getName]"
  }
}
puts "eco: $near_edge clock cells moved off macro edges"

# ----------------------------------------------------------------------
# Split leaves
# ----------------------------------------------------------------------

# A split buffer takes the given registers off a leaf. Near the leaf
# buffer (their centre within 30 um of it), it stands beside that buffer
# and is fed from the same net, which gains one pin and no wire, so the
# registers keep the leaf's depth. Farther out, it stands at the
# registers' centre, or beside the macro that the centre falls on, and a
# branch buffer beside the leaf's feeding buffer, on the same net, drives
# the wire out to it. That adds one stage, and the branch and split
# buffers, which drive one input and a few local registers, together
# stand in for the feeding net's wire of up to 80 um and the leaf buffer
# with 40 registers, which on this tree took 57 ps and 40 ps at SS.
#
# Hung below the leaf buffer at the registers' centre, as a stage of
# its own, it put them 47 ps after the others and set the partition's
# latest sink (278.6 ps at SS in R44, against 250). Fed from the leaf's
# feeding net and standing at the registers' centre, it carried that
# net's wire out, and the whole subtree behind the net came 30 ps later
# (257.8 ps, hold at FF -22.1 ps after the ECO's route). Standing beside
# the leaf buffer for every group, it drove up to 85 um of wire, and 49
# registers saw up to 75.1 ps of clock slew at TT against 60 (sign-off
# of the first R45 layout). With the branch fed from the input of the
# leaf's feeding buffer, at the leaf's depth, the groups came 30 to 50 ps
# before the other registers of their side, and the port registers
# among them set a spread of 58.2 ps.
set ::reoc_split_nets {}
set ::reoc_split_reach [reoc::dbu 30.0]
set ::reoc_macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::reoc_macro_boxes [$inst getBBox]
  }
}
proc reoc_split_leaf {net_name pins} {
  set block [ord::get_db_block]
  set leaf [$block findNet $net_name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set feeder [reoc::driver $parent]
  set far [expr {abs($x - $driver_x) + abs($y - $driver_y) > $::reoc_split_reach && $feeder ne "NULL"
                 && [string match BUF* [[[$feeder getInst] getMaster] getName]]}]
  if {$far} {
    foreach box $::reoc_macro_boxes {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set x [expr {$x > $driver_x ? [$box xMin] - [reoc::dbu 1.5] : [$box xMax] + [reoc::dbu 1.5]}]
      }
    }
  } else {
    set x $driver_x
    set y $driver_y
  }
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net $net_name \
                -load_pins $pins -location [list [reoc::um $x] [reoc::um $y]] \
                -buffer_name leaf_split_ -net_name leaf_split_clock_]
  set input [[sta::sta_to_db_inst $buffer] findITerm A]
  $input disconnect
  set output [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  $output setSigType CLOCK
  lappend ::reoc_split_nets [$output getName]
  if {!$far} {
    $input connect $parent
    return "beside its leaf buffer, from [$parent getName]"
  }
  set name leaf_branch_[llength $::reoc_split_nets]
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] $name]
  set branch_net [odb::dbNet_create $block ${name}_clock]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $parent
  [$branch findITerm Y] connect $branch_net
  $input connect $branch_net
  lassign [$feeder getAvgXY] found feeder_x feeder_y
  $branch setLocation $feeder_x $feeder_y
  $branch setPlacementStatus PLACED
  return [format "at %.1f, %.1f, from %s beside [[$feeder getInst] getName]" [reoc::um $x] [reoc::um $y] $name]
}

# ----------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------

# The tree builder clustered registers on both sides of M1 and M2, of
# the descriptor banks and above and below the mask macros, and left a
# leaf buffer at the nearest row to a branch point over a macro. Four
# leaves of R18 drove registers 25 to 86 um away (clock slew up to
# 86 ps at TT against 60). On a leaf that reaches more than 45 um, the
# registers more than 25 um from its buffer get a split buffer of their
# own, one for each side.
set reach [reoc::dbu 25.0]
set longest [reoc::dbu 45.0]
set splits {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far_sinks [dict create]
  set leaf 1
  set span 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lassign [$iterm getAvgXY] found x y
    set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      dict lappend far_sinks [expr {$x > $driver_x ? "east" : "west"}] [list $iterm $x $y]
    }
  }
  if {!$leaf || $span <= $longest} {
    continue
  }
  dict for {side sinks} $far_sinks {
    if {[llength $sinks] < 2} {
      continue
    }
    set pins {}
    foreach sink $sinks {
      lappend pins [[lindex $sink 0] getId]
    }
    lappend splits [list [$net getName] $side $pins]
  }
}

# The buffers go in once the nets have all been read.
foreach split $splits {
  lassign $split net_name side ids
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[lsearch -exact $ids [[sta::sta_to_db_pin $pin] getId]] >= 0} {
      lappend pins $pin
    }
  }
  set where [reoc_split_leaf $net_name $pins]
  puts [format "eco: %d registers of %s on its %s side get a split buffer %s" \
          [llength $pins] $net_name $side $where]
}
puts "eco: [llength $splits] buffers split far registers off their leaves"

# ----------------------------------------------------------------------
# Leaves with slow clock edges
# ----------------------------------------------------------------------

# Three leaves of R21 drove 40 registers each spread over 50 to 65 um on
# both sides of their buffer, and the cluster on one side saw up to
# 75 ps at TT against 60. On a leaf whose registers see more than 55 ps
# at SS, the side with the slowest edge gets a split buffer of its own.
set slow_splits {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sides [dict create east {} west {}]
  set worst [dict create east 0.0 west 0.0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    set side [expr {$x > $driver_x ? "east" : "west"}]
    dict lappend sides $side [list [$iterm getId] $x $y]
    dict set worst $side [expr {max([dict get $worst $side], [get_property $pin slew_max])}]
  }
  set side [expr {[dict get $worst east] > [dict get $worst west] ? "east" : "west"}]
  set sinks [dict get $sides $side]
  if {[dict get $worst $side] <= 55.0 || [llength $sinks] < 2} {
    continue
  }
  set ids {}
  foreach sink $sinks {
    lappend ids [lindex $sink 0]
  }
  lappend slow_splits [list [$net getName] $side $ids [dict get $worst $side]]
}

foreach split $slow_splits {
  lassign $split net_name side ids worst
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[lsearch -exact $ids [[sta::sta_to_db_pin $pin] getId]] >= 0} {
      lappend pins $pin
    }
  }
  set where [reoc_split_leaf $net_name $pins]
  puts [format "eco: %d registers of %s on its %s side (%.1f ps at SS) get a split buffer %s" \
          [llength $pins] $net_name $side $worst $where]
}
puts "eco: [llength $slow_splits] buffers split slow sides off their leaves"

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# A few ungated input registers placed toward the middle of the die hang
# on early leaves and came 35 to 45 ps before the other port registers
# (R18). The specification holds the port registers within 30 ps of each
# other, and sign-off holds each within 47 ps of the mean clock arrival
# of all registers. Registers more than 10 ps before the port registers'
# median get stages of 22 ps aimed at that median, which ends them
# within 12 ps of it. Aimed at the mean of all registers, 15 ps before
# the median, with only those 30 ps early taken, no register was taken
# and the port registers spread over 62.8 ps (R44); aimed at the latest
# port register, the stages pushed 210 of 275 past sign-off's window.
# Registers that a split buffer above took are left out, since their new
# clock net has no wire yet and reads early.
proc reoc_eco_clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

set port_clock_pins {}
set port_inputs [get_ports {req_* desc_* rst_core_n scan_in*}]
foreach path [find_timing_paths -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_clock_pins [reoc_eco_clock_pin [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_clock_pins [reoc_eco_clock_pin [get_property $path startpoint]]
}
set port_clock_pins [lsort -unique [lsearch -all -inline -not -exact $port_clock_pins ""]]

set arrivals {}
foreach pin $port_clock_pins {
  lappend arrivals [list $pin [get_property [get_pins $pin] arrival_max_rise]]
}
set sorted [lsort -real -index 1 $arrivals]
set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]
set latest [lindex $sorted end 1]

# mean over every register, the macros left out as sign-off does
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) < 1e20} {
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
  }
}
set mean [expr {$register_sum / $register_count}]
puts [format "eco: %d port registers, median clock arrival %.1f ps, latest %.1f ps, mean of %d registers %.1f ps" \
        [llength $sorted] $median $latest $register_count $mean]

# Early registers by leaf net
set early_by 10.0
set early [dict create]
set skipped 0
foreach item $sorted {
  lassign $item pin arrival
  if {$arrival >= $median - $early_by} {
    break
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {[lsearch -exact $::reoc_split_nets [[$iterm getNet] getName]] >= 0} {
    incr skipped
    continue
  }
  dict lappend early [[$iterm getNet] getName] [list $pin $arrival]
}
puts "eco: $skipped early port registers left on split buffers"

# A BUFx2 stage keeps its 22 ps with up to 12 registers: one that drove
# 40 registers gave 64 ps and a 104 ps edge at TT (R44). Larger groups
# are cut by x into parts of 12 or fewer, each with its own stages.
set stage_delay 22.0
set group_limit 12
set count 0
dict for {net_name items} $early {
  set placed {}
  foreach item $items {
    lassign $item pin arrival
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    lappend placed [list $pin $arrival $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set parts [expr {([llength $placed] + $group_limit - 1) / $group_limit}]
  set size [expr {([llength $placed] + $parts - 1) / $parts}]
  for {set start 0} {$start < [llength $placed]} {incr start $size} {
    set pins {}
    set first $latest
    set sum_x 0
    set sum_y 0
    foreach item [lrange $placed $start [expr {$start + $size - 1}]] {
      lassign $item pin arrival x y
      lappend pins $pin
      set first [expr {min($first, $arrival)}]
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins] / 1000.0}]
    set y [expr {$sum_y / [llength $pins] / 1000.0}]
    set stages [expr {max(1, min(4, int(round(($median - $first) / $stage_delay))))}]
    set net $net_name
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr count
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [get_pins $pins] \
                    -location [list $x $y] -buffer_name port_clock_ -net_name port_clock_net_]
      set output [[sta::sta_to_db_inst $buffer] findITerm Y]
      [$output getNet] setSigType CLOCK
      set net [[$output getNet] getName]
    }
    # The new clock nets carry no wire until routed, and their stages came
    # out 3 to 7 ps slower than estimated (R21), so hold into these
    # registers is repaired with 8 ps more for each stage.
    set_clock_uncertainty -hold [expr {8.0 + 8.0 * $stages}] [get_pins $pins]
    puts [format "eco: %d port registers on %s from %.1f ps, %d buffers" [llength $pins] $net_name $first $stages]
  }
}
puts "eco: $count clock buffers ahead of early port registers"

# The new nets have no parasitics yet, so this is an early estimate.
set after {}
foreach pin $port_clock_pins {
  lappend after [get_property [get_pins $pin] arrival_max_rise]
}
set after [lsort -real $after]
puts [format "eco: port register clock arrival %.1f to %.1f ps" [lindex $after 0] [lindex $after end]]
