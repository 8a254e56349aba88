# ----------------------------------------------------------------------
# clock.tcl  reoc_top clock trunk, taps and leaf nets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

namespace eval reoc_clock {
  # Trunk columns (um): the root and the partition trunk near the
  # partition pins, the register trunk near the west edge and in the
  # east column.
  variable root_x          10.0
  variable pin_trunk_x     15.0
  variable west_x          6.0
  variable east_x          276.3
  variable step            90.0
  variable trunk_cell      BUFx12_ASAP7_75t_L
  variable pin_cell        BUFx12_ASAP7_75t_L
  variable large_pin_cell  BUFx24_ASAP7_75t_L
  variable delay_cell      BUFx4_ASAP7_75t_L

  # Tap records, filled here and read by clock_balance.tcl: name, side
  # (pin, trunk, west or east), carrier, trunk net, x, y, the tap's
  # driver and the net that it drives.
  variable taps            {}
  variable count           0
}

# Clock wires
# The platform estimates clock wires at about 51 ohm/um, while clocks
# are routed from M4 to M7 (M5 has 19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------

proc reoc_clock::buffer {master_name input x y} {
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name [format "clktrunk_%03d" [incr count]]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [reoc::dbu $x] [reoc::dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffers along the polyline points, one at the start and then evenly
# spaced so that no wire is longer than the step. Returns the net at the
# far end.
proc reoc_clock::chain {net points} {
  variable step
  variable trunk_cell
  set lengths {}
  set total 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set stages [expr {max(1, int(ceil($total / $step - 1e-6)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$total * $stage / $stages}]
    set index 0
    foreach length $lengths {
      if {$along <= $length || $index == [llength $lengths] - 1} {
        break
      }
      set along [expr {$along - $length}]
      incr index
    }
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 3}]] x0 y0 x1 y1
    set fraction [expr {[lindex $lengths $index] > 0 ? $along / [lindex $lengths $index] : 0.0}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set net [reoc_clock::buffer $trunk_cell $net $x $y]
  }
  return $net
}

# A binary tree along one column: each node lies halfway between the
# outermost taps that it serves, so every tap is reached through the
# same number of stages over the same length of wire. Returns a list of
# y and tap net pairs.
proc reoc_clock::column {net x y tap_ys} {
  if {[llength $tap_ys] == 1} {
    if {abs($y - [lindex $tap_ys 0]) > 1e-3} {
      set net [reoc_clock::chain $net [list $x $y $x [lindex $tap_ys 0]]]
    }
    return [list [lindex $tap_ys 0] $net]
  }
  set half [expr {[llength $tap_ys] / 2}]
  set found {}
  foreach group [list [lrange $tap_ys 0 $half-1] [lrange $tap_ys $half end]] {
    set child_y [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
    set child [reoc_clock::chain $net [list $x $y $x $child_y]]
    lappend found {*}[reoc_clock::column $child $x $child_y $group]
  }
  return $found
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

set clock_net [[$block findBTerm clk_core] getNet]
set partition_pins {}
set registers {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] isBlock]} {
    lappend partition_pins $pin
  } else {
    lappend registers $pin
  }
}
if {[llength $partition_pins] != 8} {
  error "clock: expected 8 partition clock pins, found [llength $partition_pins]"
}

# Partition pins in carrier order from the south
set pin_points {}
foreach pin $partition_pins {
  lassign [$pin getAvgXY] found x y
  lappend pin_points [list $pin [reoc::um $x] [reoc::um $y]]
}
set pin_points [lsort -real -index 2 $pin_points]
set tap_ys [lmap point $pin_points {lindex $point 2}]

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Every leaf, every partition pin and the register trunk hang from the
# trunk through a driver of their own, so that clock_balance.tcl can put
# delay ahead of each without touching the rest.
proc reoc_clock::tap {name side carrier net x y master} {
  variable taps
  set output [reoc_clock::buffer $master $net $x $y]
  set driver [[reoc::driver $output] getInst]
  lappend taps [list $name $side $carrier [$net getName] $x $y [$driver getName] [$output getName]]
  return $output
}

# ----------------------------------------------------------------------
# Root and partition trunk
# ----------------------------------------------------------------------

# A chain takes the port to the middle of the west column, where the
# partition trunk and the register trunk start.
set port_y [reoc::um [lindex [[$block findBTerm clk_core] getFirstPinLocation] 2]]
set middle_y [expr {([lindex $tap_ys 0] + [lindex $tap_ys end]) / 2.0}]

foreach pin [concat $partition_pins $registers] {
  $pin disconnect
}
set root [reoc_clock::chain $clock_net \
            [list $reoc_clock::root_x $port_y $reoc_clock::root_x $middle_y]]

set pin_taps [reoc_clock::column $root $reoc_clock::pin_trunk_x $middle_y $tap_ys]

# The pin drivers are sized for the partition's clock pin. A view of
# the placed partition shows its whole unbuffered clock net there, over
# 1 pF, which takes a BUFx12 about 770 ps at SS.
set pin_cell $reoc_clock::pin_cell
if {[get_property [lindex [get_lib_pins */reoc_part/clk_core] 0] capacitance] > 100.0} {
  set pin_cell $reoc_clock::large_pin_cell
}

set carrier 0
foreach point $pin_points {tap_y tap_net} $pin_taps {
  lassign $point pin pin_x pin_y
  $pin connect [reoc_clock::tap pin_$carrier pin $carrier $tap_net \
                  [expr {$pin_x - 4.0}] $pin_y $pin_cell]
  incr carrier
}

# ----------------------------------------------------------------------
# Register trunk
# ----------------------------------------------------------------------

# Every top register is clocked after the partition pins by the
# partition's insertion. That delay sits ahead of the register trunk,
# where it is common to all top registers, and the trunk then splits
# halfway along the middle channel into equal branches to the west and
# east columns.
set channel_y $reoc::clock_y
set die_middle [expr {[reoc::um [[$block getDieArea] xMax]] / 2.0}]

set shared [reoc_clock::tap registers trunk 0 $root \
              [expr {$reoc_clock::root_x + 4.0}] $channel_y $reoc_clock::trunk_cell]
set split [reoc_clock::chain $shared \
             [list [expr {$reoc_clock::root_x + 4.0}] $channel_y $die_middle $channel_y]]

set west_root [reoc_clock::chain $split \
                 [list $die_middle $channel_y $reoc_clock::west_x $channel_y \
                       $reoc_clock::west_x $middle_y]]
set east_root [reoc_clock::chain $split \
                 [list $die_middle $channel_y $reoc_clock::east_x $channel_y \
                       $reoc_clock::east_x $middle_y]]
set west_taps [reoc_clock::column $west_root $reoc_clock::west_x $middle_y $tap_ys]
set east_taps [reoc_clock::column $east_root $reoc_clock::east_x $middle_y $tap_ys]

set carrier 0
foreach {west_y west_net} $west_taps {east_y east_net} $east_taps {
  dict set west_leaves $carrier [reoc_clock::tap west_$carrier west $carrier $west_net \
                                   $reoc_clock::west_x $west_y $reoc_clock::trunk_cell]
  dict set east_leaves $carrier [reoc_clock::tap east_$carrier east $carrier $east_net \
                                   $reoc_clock::east_x $east_y $reoc_clock::trunk_cell]
  incr carrier
}

# Registers join the tap of their column nearest to them
foreach pin $registers {
  lassign [$pin getAvgXY] found x y
  set x [reoc::um $x]
  set y [reoc::um $y]
  set nearest 0
  for {set carrier 1} {$carrier < 8} {incr carrier} {
    if {abs($y - [lindex $tap_ys $carrier]) < abs($y - [lindex $tap_ys $nearest])} {
      set nearest $carrier
    }
  }
  if {$x < $die_middle} {
    $pin connect [dict get $west_leaves $nearest]
  } else {
    $pin connect [dict get $east_leaves $nearest]
  }
}

# ----------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------

# The tree builder works below the leaf nets only, so it leaves the
# trunk as placed. pclk has one small tree from its port.
set leaf_nets [list [[$block findBTerm pclk] getNet]]
foreach leaves [list $west_leaves $east_leaves] {
  dict for {carrier net} $leaves {
    lappend leaf_nets $net
    puts [format "clock: leaf %-22s %4d registers" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
  }
}
set leaf_names [lmap net $leaf_nets {$net getName}]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_names}"
puts "clock: trunk of $reoc_clock::count buffers, [llength $registers] registers on 16 leaves"
global_connect
