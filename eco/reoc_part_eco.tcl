# ----------------------------------------------------------------------
# reoc_part_eco.tcl  change-order ECO on the routed partition
# ----------------------------------------------------------------------

# Run from the repository root in a plain openroad session. REOC_ECO_BASE
# is the routed partition and REOC_ECO_SPEF its extraction, REOC_ECO_CONE
# the window compare written by eco/eco_cone.tcl and REOC_ECO_OUT the
# output path without its suffix.

source [file join [file dirname [info script]] .. flow lib reoc.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set eco_out  $::env(REOC_ECO_OUT)
file mkdir [file dirname $eco_out]

# ----------------------------------------------------------------------
# Kit and base database
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
# The base's touch-up brings regular-flavour (R) cells.
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$lef.lef
}

# Setup at SS and hold at FF, as the flow's own repair sees them
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_${tag}_nldm_*]] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_db $::env(REOC_ECO_BASE)
set block [ord::get_db_block]

# Parasitics come from the flow's extraction of the base. Extracting
# here would drop the router's patches from the database, and the
# router then finds a million markers on wires that did not change. A
# net whose pins change loses its parasitics and counts as a bare pin
# load, which leaves data paths short for hold. The port budgets are
# read after the parasitics, since they count from the clock arrival.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REOC_ECO_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/reoc_part.flow.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

namespace eval eco {
  variable added {}
}

proc eco::pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco::xy {object} {
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New cells are named eco_* and new nets eco_net_*. A cell and a net of
# one name broke the written netlist and its SPEF, so both are refused.
proc eco::cell {master name xy} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: cell $name would take the name of a net"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
  lappend eco::added $inst
  return $inst
}

proc eco::net {name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: net $name would take the name of a cell"
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  return $net
}

proc eco::flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}

proc eco::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins [string map {\\ {}} $name]]
  if {[llength $pin] != 1} {
    error "eco: $name is not one timing pin"
  }
  return $pin
}

proc eco::slack {iterm side corner} {
  set paths [find_timing_paths -to [eco::sta_pin $iterm] -path_delay $side -corner $corner]
  if {[llength $paths] == 0} {
    error "eco: no $side path to [[$iterm getInst] getName]"
  }
  return [get_property [lindex $paths 0] slack]
}

# Register pins and ports that the given input pins reach through
# logic.
proc eco::endpoints {iterms} {
  set found {}
  set seen {}
  while {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    set iterms [lrange $iterms 1 end]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
      foreach next [$net getITerms] {
        if {[$next isInputSignal]} {
          lappend iterms $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The scan sink that a net reaches through buffers and inverters: the
# SI pin of the next flop or the chain's output port, with the number
# of inversions on the way.
proc eco::scan_sink {net} {
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: scan path from [$net getName] reaches [llength $found] sinks"
  }
  return [lindex $found 0]
}

# Every chain from its scan_in port: {port {flop parity ...} out_parity},
# where parity counts the inversions from scan_in to the flop's SI.
proc eco::scan_chains {} {
  set chains {}
  foreach port [reoc::ports scan_in*] {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set parity 0
    set flops {}
    while 1 {
      lassign [eco::scan_sink $net] kind sink step
      set parity [expr {$parity ^ $step}]
      if {$kind eq "port"} {
        break
      }
      set inst [$sink getInst]
      lappend flops [$inst getName] $parity
      set net [[$inst findITerm QN] getNet]
      set parity [expr {1 - $parity}]
    }
    lappend chains [list $port $flops [$sink getName] $parity]
  }
  return $chains
}

proc eco::report_chains {label chains} {
  foreach chain $chains {
    lassign $chain port flops out parity
    set inverted 0
    foreach {name flop_parity} $flops {
      incr inverted $flop_parity
    }
    puts [format "eco: %-6s %-12s %4d flops, %4d see scan_in inverted, %-12s %s" $label $port \
            [expr {[llength $flops] / 2}] $inverted $out [expr {$parity ? "inverted" : "upright"}]]
  }
}

# ----------------------------------------------------------------------
# Base snapshot
# ----------------------------------------------------------------------

set base_pins [dict create]
foreach net [$block getNets] {
  dict set base_pins [$net getName] [eco::pins $net]
}
set base_chains [eco::scan_chains]
eco::report_chains before $base_chains

remove_fillers

# ----------------------------------------------------------------------
# Incremental routing from here
# ----------------------------------------------------------------------

array set ::env {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 MIN_CLK_ROUTING_LAYER M4}
source flow/reoc_part/route.tcl
global_route -start_incremental

# ----------------------------------------------------------------------
# Existing nets
# ----------------------------------------------------------------------

# Request registers and the readout's group select registers keep
# their RTL names, bit by bit.
set rm_sel {}
foreach inst [eco::flop {req_rm_sel_e2*}] {
  regexp {\[(\d+)\\?\]} [$inst getName] -> bit
  dict set rm_sel $bit $inst
}
set group_select [eco::flop {u_readout.group_select_e3*}]
if {[dict size $rm_sel] != 2 || [llength $group_select] != 4} {
  error "eco: expected 2 req_rm_sel_e2 and 4 group_select_e3 flops"
}
set group_select_d {}
foreach inst $group_select {
  lappend group_select_d "[$inst getName]/D"
}

set west_ports {}
foreach port [reoc::ports {req_symbol* req_start* req_length*}] {
  lappend west_ports [$block findBTerm $port]
}
set port_xy {0 0}
foreach bterm $west_ports {
  lassign [$bterm getFirstPinLocation] found x y
  set port_xy [list [expr {[lindex $port_xy 0] + $x}] [expr {[lindex $port_xy 1] + $y}]]
}
set count [llength $west_ports]
set port_xy [list [expr {[lindex $port_xy 0] / $count}] [expr {[lindex $port_xy 1] / $count}]]

# ----------------------------------------------------------------------
# Window compare
# ----------------------------------------------------------------------

# The cone is placed beside the west pins that feed it. Its ports are
# the partition's input ports of the same names, and its output the new
# register's D.
set cone_xy [list [expr {[lindex $port_xy 0] + [reoc::dbu 3.0]}] [lindex $port_xy 1]]
set channel [open $::env(REOC_ECO_CONE)]
set blif [read $channel]
close $channel

# A port reaches logic only through a buffer (sign-off's port_buffers
# check, which R34 failed on the 10 ports that the cone read directly).
# A port that the base reads has its input buffer, and the cone reads
# that buffer's output; a port that the base leaves unread
# (req_start, req_length) gets a buffer of its own beside its pin.
set cone_nets [dict create]
set port_buffers 0
foreach bterm $west_ports {
  set net [$bterm getNet]
  set loads [$net getITerms]
  set buffered ""
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set buffered [[[$load getInst] findITerm Y] getNet]
    }
  }
  if {$buffered eq ""} {
    if {[llength $loads] != 0} {
      error "eco: port [$bterm getName] drives [llength $loads] pins without a single input buffer"
    }
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [eco::cell BUFx2_ASAP7_75t_L eco_port_buffer_$port_buffers [list $x $y]]
    set buffered [eco::net eco_net_port_$port_buffers]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    incr port_buffers
  }
  dict set cone_nets [$bterm getName] $buffered
}
puts "eco: $port_buffers input buffers for ports that the base leaves unread"
set cone_output ""
set index 0
foreach line [split [string map {"\\\n" " "} $blif] \n] {
  if {[regexp {^\.outputs\s+(\S+)} $line -> name]} {
    set cone_output $name
    dict set cone_nets $name [eco::net eco_net_pdsch_symbol]
  }
  if {![regexp {^\.subckt\s+(\S+)\s+(.*)$} $line -> master connections]} {
    continue
  }
  set inst [eco::cell $master eco_pdsch_$index $cone_xy]
  incr index
  foreach connection $connections {
    lassign [split $connection =] pin name
    if {![dict exists $cone_nets $name]} {
      dict set cone_nets $name [eco::net eco_net_pdsch_[dict size $cone_nets]]
    }
    [$inst findITerm $pin] connect [dict get $cone_nets $name]
  }
}
if {$cone_output eq "" || $index == 0} {
  error "eco: $::env(REOC_ECO_CONE) holds no cone"
}
puts "eco: window compare of $index cells"

# ----------------------------------------------------------------------
# Window register
# ----------------------------------------------------------------------

# It sits beside the request registers whose override it gates.
set flop_xy {0 0}
foreach inst [dict values $rm_sel] {
  lassign [$inst getLocation] x y
  set flop_xy [list [expr {[lindex $flop_xy 0] + $x / 2}] [expr {[lindex $flop_xy 1] + $y / 2}]]
}
set flop [eco::cell SDFHx1_ASAP7_75t_L {req_pdsch_e2$_DFF_P_} $flop_xy]
[$flop findITerm D] connect [dict get $cone_nets $cone_output]
set window_n [eco::net eco_net_pdsch_e2_n]
[$flop findITerm QN] connect $window_n

# Clock from a leaf buffer that drives registers directly; leaves that
# drive only clock gates are left out. Of the leaves whose driver lies
# within 25 um, the one whose registers see the fastest clock edge at SS
# takes the register, so that the load and the leaf's new wire land
# where the edge has room. On the nearest leaf alone (R44) the edge
# reached 61.2 ps at TT against 60.
set leaf_reach 25.0
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [reoc::driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  lappend leaves [list $net [reoc::um [eco::distance [eco::xy $driver] $flop_xy]] $registers]
}
set leaves [lsort -real -index 1 $leaves]
if {![llength $leaves]} {
  error "eco: no register clock leaf"
}
set leaf ""
foreach candidate $leaves {
  lassign $candidate net distance registers
  if {$leaf ne "" && $distance > $leaf_reach} {
    break
  }
  set slew 0.0
  foreach iterm $registers {
    set slew [expr {max($slew, [get_property [eco::sta_pin $iterm] slew_max])}]
  }
  puts [format "eco: clock leaf %s, driver %.1f um away, %d registers, edge %.1f ps at SS" \
          [$net getName] $distance [llength $registers] $slew]
  if {$leaf eq "" || $slew < $leaf_slew} {
    set leaf $net
    set leaf_slew $slew
    set leaf_distance $distance
  }
}
[$flop findITerm CLK] connect $leaf
puts [format "eco: req_pdsch_e2 on clock leaf %s, driver %.1f um away, edge %.1f ps at SS before" \
        [$leaf getName] $leaf_distance $leaf_slew]

# ----------------------------------------------------------------------
# Override gates
# ----------------------------------------------------------------------

# The request registers give QN, so the AND of select and window is an
# OR of the inverted pair, and the loads keep their polarity. Every
# functional load of req_rm_sel_e2 moves behind the gate. The scan path
# stays on the register, whether it runs straight to the next SI or
# through a buffer that reaches scan inputs alone.
foreach bit [lsort [dict keys $rm_sel]] {
  set source [[[dict get $rm_sel $bit] findITerm QN] getNet]
  set loads {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set reached [eco::endpoints [list $iterm]]
    if {[llength $reached] && [llength [lsearch -all -inline -not -glob $reached */SI]] == 0} {
      continue
    }
    lappend loads $iterm
  }
  foreach endpoint [eco::endpoints $loads] {
    if {$endpoint ni $group_select_d} {
      error "eco: req_rm_sel_e2\[$bit\] reaches $endpoint outside the override"
    }
  }
  set xy [eco::xy [[dict get $rm_sel $bit] findITerm QN]]
  set gate [eco::cell OR2x2_ASAP7_75t_L eco_rm_sel_gate_$bit \
              [list [expr {([lindex $xy 0] + [lindex $flop_xy 0]) / 2}] [lindex $xy 1]]]
  set gated [eco::net eco_net_rm_sel_gated_n_$bit]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $window_n
  [$gate findITerm Y] connect $gated
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  puts "eco: req_rm_sel_e2\[$bit\] gated, [llength $loads] loads moved"
}

# ----------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------

# The new register goes into the nearest chain link whose next flop is
# on the same clock leaf, so that the link it drives sees no skew. Its
# QN would invert everything after it, so an inverter follows it and
# every later flop sees the polarity it had.
set best ""
foreach chain $base_chains {
  foreach {name parity} [lindex $chain 1] {
    set inst [$block findInst $name]
    set sink [$inst findITerm SI]
    set driver [reoc::driver [$sink getNet]]
    if {$driver eq "NULL" || [[$inst findITerm CLK] getNet] ne $leaf} {
      continue
    }
    set cost [expr {[eco::distance [eco::xy $sink] $flop_xy] + [eco::distance [eco::xy $driver] $flop_xy]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $sink
      set best_cost $cost
    }
  }
}
if {$best eq ""} {
  error "eco: no chain link on [$leaf getName]"
}
set scan_net [$best getNet]
set enable [[[[$best getInst] findITerm SE] getNet] getName]
[$flop findITerm SI] connect $scan_net
[$flop findITerm SE] connect [$block findNet $enable]
set inverter [eco::cell INVx1_ASAP7_75t_L eco_scan_inverter [eco::xy $best]]
set inverted [eco::net eco_net_scan_inverted]
[$inverter findITerm A] connect $window_n
[$inverter findITerm Y] connect $inverted
$best disconnect
$best connect $inverted
puts "eco: req_pdsch_e2 scanned after [$scan_net getName], before [[$best getInst] getName]"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Only the new cells move, into the free sites nearest their place.
proc eco::legalize {} {
  set locked {}
  set new [lsort -unique $eco::added]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {40 10}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco::legalize
global_connect

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# The compare cone runs from the west pins, and the scan links are one
# flop apart, so each new endpoint gets buffers until hold at FF clears
# the margin without the new wires. The margin is the routed ECO's own
# (25 ps), because the clock leaf that gains the new register is timed
# here without its wire, which makes its hold look better than routed.
set hold_margin 25.0
set buffers 0
proc eco::pad {iterm} {
  set index [llength $eco::added]
  set buffer [eco::cell BUFx2_ASAP7_75t_L eco_hold_$index [eco::xy $iterm]]
  set net [eco::net eco_net_hold_$index]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
}

foreach iterm [list [$flop findITerm D] [$flop findITerm SI] $best] {
  while {[set slack [eco::slack $iterm min fast]] < $hold_margin} {
    if {[incr buffers] > 20} {
      error "eco: hold at [[$iterm getInst] getName] stays at $slack ps"
    }
    eco::pad $iterm
    eco::legalize
  }
  puts [format "eco: hold at %s/%s %.1f ps at FF, before routing" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
}
puts "eco: $buffers hold buffers"
foreach iterm [concat [list [$flop findITerm D]] [lmap inst $group_select {$inst findITerm D}]] {
  puts [format "eco: setup at %s/D %.1f ps at SS, before routing" [[$iterm getInst] getName] [eco::slack $iterm max slow]]
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Scan check
# ----------------------------------------------------------------------

set chains [eco::scan_chains]
eco::report_chains after $chains
set after [dict create]
foreach chain $chains {
  foreach {name parity} [lindex $chain 1] {
    dict set after $name $parity
  }
}
foreach chain $base_chains after_chain $chains {
  lassign $chain port flops out_port parity
  if {[lindex $after_chain 2] ne $out_port || [lindex $after_chain 3] != $parity} {
    error "eco: $port no longer reaches $out_port with the same polarity"
  }
  foreach {name flop_parity} $flops {
    if {![dict exists $after $name] || [dict get $after $name] != $flop_parity} {
      error "eco: $name left its chain or changed polarity"
    }
  }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Wires come off only the nets whose pins changed.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [eco::pins $net]} {
    lappend changed $net
  }
}
proc eco::unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
eco::unroute $changed
puts "eco: [llength $changed] nets changed"

# Signal nets whose guides cross a box {x0 y0 x1 y1} (um) on M1 to M3,
# the layers of pin access. One pass over the nets serves all boxes.
proc eco::nets_in {boxes} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set scaled {}
  foreach box $boxes {
    lappend scaled [lmap v $box {expr {round($v * $dbu)}}]
  }
  lassign [lindex $scaled 0] ux0 uy0 ux1 uy1
  foreach box $scaled {
    lassign $box x0 y0 x1 y1
    set ux0 [expr {min($ux0, $x0)}]; set uy0 [expr {min($uy0, $y0)}]
    set ux1 [expr {max($ux1, $x1)}]; set uy1 [expr {max($uy1, $y1)}]
  }
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set hit 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      set r [$guide getBox]
      set gx0 [$r xMin]; set gy0 [$r yMin]; set gx1 [$r xMax]; set gy1 [$r yMax]
      if {$gx0 >= $ux1 || $gx1 <= $ux0 || $gy0 >= $uy1 || $gy1 <= $uy0} {
        continue
      }
      foreach box $scaled {
        lassign $box x0 y0 x1 y1
        if {$gx0 < $x1 && $gx1 > $x0 && $gy0 < $y1 && $gy1 > $y0} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# A net loses its wire and is marked for the incremental global route
# (a pin taken off and put back), so that it gets guides that allow for
# the new cells. Called between -start_incremental and -end_incremental.
proc eco::replan {nets} {
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  eco::unroute $nets
}

# REOC_ECO_WIRES chooses which other wires come off.
#   window  the nets whose guides cross a new cell, one micron round it,
#           are routed again with it, on new guides. Kept wires over a
#           new cell's pins left 24 of the 37 markers of run R31 beside
#           the new cells; with the window, run R33 ended its first
#           route with 335, and the router's iterations after the third
#           did no work on them.
#   all     every signal wire comes off and the whole partition is
#           routed again on its guides, as the base's own ECO stage does.
#   special every other routed net is held as special wires, which the
#           router cannot rip up, while the changed nets are routed
#           (eco/keep_wires.tcl), and then gets its own wire back.
set eco_wires [expr {[info exists ::env(REOC_ECO_WIRES)] ? $::env(REOC_ECO_WIRES) : "all"}]
set around {}
if {$eco_wires eq "window"} {
  set eco_margin 1.0
  set boxes {}
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [lsort -unique $eco::added] {
    set b [$inst getBBox]
    lappend boxes [list [expr {double([$b xMin]) / $dbu - $eco_margin}] [expr {double([$b yMin]) / $dbu - $eco_margin}] \
                        [expr {double([$b xMax]) / $dbu + $eco_margin}] [expr {double([$b yMax]) / $dbu + $eco_margin}]]
  }
  foreach net [eco::nets_in $boxes] {
    if {[lsearch -exact $changed $net] < 0} {
      lappend around $net
    }
  }
  eco::replan $around
} elseif {$eco_wires eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend around $net
    }
  }
  eco::unroute $around
} elseif {$eco_wires ne "special"} {
  error "eco: REOC_ECO_WIRES is $eco_wires, not window, all or special"
}
puts "eco: wires taken off [llength $around] more nets (REOC_ECO_WIRES = $eco_wires)"
global_route -end_incremental

# The router takes up every net that has guides, and the database keeps
# the guides of all of them, so it routes the whole block again over
# the wires that stay. With the guides of the unchanged nets cleared it
# routed the changed nets alone, but could not clear 74 markers against
# wires that it was no longer allowed to move.

# A pin whose wire does not meet one of its access points stops the
# router (DRT-1231), even on a net that was not touched. Such a net
# loses its wire as well, and the router starts again.
proc eco::route {report} {
  set block [ord::get_db_block]
  set attempt 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      # the router's own count after its last iteration
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {[llength $counts] == 0} {
        error "eco: the router's log gives no count of violations"
      }
      return [lindex $counts end]
    }
    set retry {}
    foreach {match name pin} [regexp -all -inline {Pin (\S+)/(\w+) does not have access point} $log] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend retry [[$inst findITerm $pin] getNet]
      }
    }
    if {[incr attempt] > 8 || [llength $retry] == 0} {
      error "eco: detailed routing stopped: $message"
    }
    eco::unroute $retry
    puts "eco: DRT-1231 on [llength $retry] pins, their nets routed again (attempt $attempt)"
  }
}
if {$eco_wires eq "special"} {
  source [file join [file dirname [info script]] keep_wires.tcl]
} else {
  set violations [eco::route ${eco_out}_drc.rpt]
}

# Markers that the router could not clear lie between kept wires and the
# new nets (37 in runs R29 and R31, 13 of them between the rails and the
# clock roots' wires). Each round takes the wires off every signal net
# that a marker names, and off the nets whose guides lie in a window
# round the markers, and routes those nets again on new guides.
proc eco::markers {report} {
  set nets {}
  set count 0
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  close $channel
  return [list $count [lsort -unique $nets]]
}
proc eco::marker_boxes {report} {
  set boxes {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $boxes
}
# The router is deterministic: rerouting only the nets that the markers
# name gave the same markers again (R31). Each round therefore takes a
# wider window, and there are at most three.
set round 0
while 1 {
  lassign [eco::markers ${eco_out}_drc.rpt] count names
  puts "eco: $count route markers after round $round ($violations in the router's log)"
  if {$count != $violations} {
    error "eco: the marker report ${eco_out}_drc.rpt lists $count markers, the router $violations"
  }
  if {$count == 0 || [incr round] > 3} {
    break
  }
  set retry {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend retry $net
    }
  }
  if {[llength $retry] == 0} {
    break
  }
  # Each round widens the window round the markers by a micron, so
  # that the router has more wires to move than the round before.
  set boxes {}
  foreach box [eco::marker_boxes ${eco_out}_drc.rpt] {
    lassign $box x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $round}] [expr {$y0 - $round}] [expr {$x1 + $round}] [expr {$y1 + $round}]]
  }
  foreach net [eco::nets_in $boxes] {
    if {[lsearch -exact $retry $net] < 0} {
      lappend retry $net
    }
  }
  puts "eco: marker round $round takes the wires off [llength $retry] nets within $round um of a marker"
  global_route -start_incremental
  eco::replan $retry
  global_route -end_incremental
  file rename -force ${eco_out}_drc.rpt ${eco_out}_drc_round[expr {$round - 1}].rpt
  set violations [eco::route ${eco_out}_drc.rpt]
}
if {![design_is_routed -verbose]} {
  write_db ${eco_out}_unrouted.odb
  error "eco: nets left unrouted, database kept in ${eco_out}_unrouted.odb"
}
check_antennas -report_file ${eco_out}_antennas.rpt

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# The platform's fill list, in its order, gives every untouched gap the
# fill it had, cell for cell and name for name. The regular flavour's
# fill comes last, for the gaps beside the touch-up's R cells: without it
# the placer stopped with DPL-0050 (no fillers for RVTN, run R29).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                  DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
                  DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R
                  DECAPx10_ASAP7_75t_R}
global_connect
check_placement

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

# Cells without a signal pin (fill, decap, taps) stay out of the
# netlist, as in the flow's own 6_final.v.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_db $eco_out.odb
write_verilog -remove_cells $physical $eco_out.v
write_def $eco_out.def
puts "eco: [llength $eco::added] cells added, written to $eco_out.odb"
