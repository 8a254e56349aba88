# ----------------------------------------------------------------------
# scan_stitch.tcl  reoc_top scan chains by location, one per clock
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Each chain spans the die, so it loops back to its ports at the south.
foreach {clock chain} $reoc::scan_chains {
  reoc::scan_stitch [reoc::scan_flops $clock] \
    [list [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
    $reoc::scan_strips $reoc::scan_not_last 1
}

# ----------------------------------------------------------------------
# Links that would cross a partition
# ----------------------------------------------------------------------

# Only M7 is free over a partition, and the global router gives it no
# room there, so a net can pass from one channel to another only through
# the west or east column. A scan link between flops that a whole
# partition separates was buffered along the straight line by repair,
# its repeaters fell into different channels, and the segment between
# them overflowed global routing over partition 6 (164 gcells, GRT-0116,
# first top layout of R45). Such a link now gets buffers at its corners,
# so that each part runs along one channel or one column, and repair
# buffers each part where it runs.
set block [reoc::block]
lassign [reoc::core] core_x0 core_y0 core_x1 core_y1
set part_x0 $core_x1
set part_x1 $core_x0
set part_rows {}
foreach inst [reoc::macros reoc_part] {
  set box [$inst getBBox]
  set part_x0 [expr {min($part_x0, [reoc::um [$box xMin]])}]
  set part_x1 [expr {max($part_x1, [reoc::um [$box xMax]])}]
  lappend part_rows [list [reoc::um [$box yMin]] [reoc::um [$box yMax]]]
}
set part_rows [lsort -real -index 0 $part_rows]
set column_x [dict create west [expr {($core_x0 + $part_x0) / 2.0}] east [expr {($part_x1 + $core_x1) / 2.0}]]
set channels {}
set low $core_y0
foreach row $part_rows {
  lappend channels [list $low [lindex $row 0]]
  set low [lindex $row 1]
}
lappend channels [list $low $core_y1]

# The column a point lies in or beside (2 um), or none
proc reoc_scan_column {x} {
  upvar part_x0 part_x0 part_x1 part_x1
  return [expr {$x < $part_x0 + 2.0 ? "west" : ($x > $part_x1 - 2.0 ? "east" : "")}]
}
# The channel a point lies in, or -1 beside a partition
proc reoc_scan_channel {y} {
  upvar channels channels
  set index 0
  foreach channel $channels {
    lassign $channel low high
    if {$y >= $low && $y <= $high} {
      return $index
    }
    incr index
  }
  return -1
}
proc reoc_scan_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# Corners of a link from p to q, or none when it runs along one channel
# or one column
proc reoc_scan_corners {p q} {
  upvar column_x column_x channels channels part_x0 part_x0 part_x1 part_x1
  lassign $p px py
  lassign $q qx qy
  set p_column [reoc_scan_column $px]
  set q_column [reoc_scan_column $qx]
  set p_channel [reoc_scan_channel $py]
  set q_channel [reoc_scan_channel $qy]
  # Global placement leaves some flops over a partition's edge, which
  # legalization moves into the nearer column.
  set middle [expr {($part_x0 + $part_x1) / 2.0}]
  if {$p_column eq "" && $p_channel < 0} {
    set p_column [expr {$px < $middle ? "west" : "east"}]
  }
  if {$q_column eq "" && $q_channel < 0} {
    set q_column [expr {$qx < $middle ? "west" : "east"}]
  }
  if {($p_column ne "" && $p_column eq $q_column) || ($p_channel >= 0 && $p_channel == $q_channel)} {
    return {}
  }
  set best {}
  set best_length 0.0
  if {$p_column ne "" && $q_column ne ""} {
    # one column to the other, along the channel that costs least
    foreach channel $channels {
      set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2.0}]
      set corners [list [list [dict get $column_x $p_column] $y] [list [dict get $column_x $q_column] $y]]
      set length [reoc_scan_length [concat [list $p] $corners [list $q]]]
      if {$best eq "" || $length < $best_length} {
        set best $corners
        set best_length $length
      }
    }
    return $best
  }
  foreach side {west east} {
    if {($p_column ne "" && $side ne $p_column) || ($q_column ne "" && $side ne $q_column)} {
      continue
    }
    set x [dict get $column_x $side]
    set corners {}
    if {$p_column eq ""} {
      lappend corners [list $x $py]
    }
    if {$q_column eq ""} {
      lappend corners [list $x $qy]
    }
    set length [reoc_scan_length [concat [list $p] $corners [list $q]]]
    if {$best eq "" || $length < $best_length} {
      set best $corners
      set best_length $length
    }
  }
  return $best
}

set corner_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set corner_buffers 0
set corner_links 0
foreach {clock chain} $reoc::scan_chains {
  foreach inst [reoc::scan_flops $clock] {
    set sink [$inst findITerm SI]
    set net [$sink getNet]
    set driver [reoc::driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found px py
    lassign [$sink getAvgXY] found qx qy
    set corners [reoc_scan_corners [list [reoc::um $px] [reoc::um $py]] [list [reoc::um $qx] [reoc::um $qy]]]
    if {![llength $corners]} {
      continue
    }
    $sink disconnect
    foreach corner $corners {
      lassign $corner x y
      set buffer [odb::dbInst_create $block $corner_master "scan_corner_$corner_buffers"]
      set next [odb::dbNet_create $block "scan_corner_net_$corner_buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation [reoc::dbu $x] [reoc::dbu $y]
      $buffer setPlacementStatus PLACED
      set net $next
      incr corner_buffers
    }
    $sink connect $net
    incr corner_links
    puts [format "scan: link to %s turned at %s" [$inst getName] \
            [join [lmap corner $corners {format "(%.1f, %.1f)" {*}$corner}] " and "]]
  }
}
puts "scan: $corner_links links that a partition separates, $corner_buffers corner buffers"

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The top's own scan ports had no logic when the ports were buffered, so
# they got no port buffer. The last flop of chain 32 then drove its port
# over the whole wire back from the east column, and placement left that
# net unrepaired (1.6 ns of slew at SS). A buffer at each port leaves
# the rest an inner net, which repair_design splits like any other, and
# keeps the first flop of each chain off the input pin.
set block [reoc::block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach {clock chain} $reoc::scan_chains {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set driver_master [[[[reoc::driver $net] getInst] getMaster] getName]
  if {[string match BUF* $driver_master]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [expr {$x + [reoc::dbu 1.0]}] $y
  $buffer setPlacementStatus PLACED
  puts "scan: scan_out\[$chain\] buffered at its port"
}

foreach {clock chain} $reoc::scan_chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [reoc::driver $net]]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set inner_net [odb::dbNet_create $block "scan_in_inner_$chain"]
  foreach load $loads {
    $load disconnect
    $load connect $inner_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner_net
  $buffer setLocation [expr {$x + [reoc::dbu 1.0]}] $y
  $buffer setPlacementStatus PLACED
  puts "scan: scan_in\[$chain\] buffered at its port"
}

# Port buffers
# Output buffers of the partitions' scan ports were placed up to 130 um
# from their pins in the west column, and the port net between, which
# repair leaves alone, reached 476 ps of slew (R17). A port buffer more
# than 10 um from its pin moves back beside it, so the long wire lies
# on an inner net, which repair_design splits.
set limit [reoc::dbu 10.0]
set inset [reoc::dbu 1.0]
set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    continue
  }
  set inst [[lindex $pins 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $limit} {
    continue
  }
  set x [expr {min(max($pin_x, [$die xMin] + $inset), [$die xMax] - $inset - [[$inst getMaster] getWidth])}]
  $inst setLocation $x $pin_y
  incr moved
}
puts "ports: $moved port buffers moved beside their pins"

global_connect
estimate_parasitics -placement
