# ----------------------------------------------------------------------
# keep_wires.tcl  changed nets routed over held wires
# ----------------------------------------------------------------------

# Sourced by eco/reoc_part_eco.tcl after the incremental global route
# has ended, with block, changed and eco_out set. Run alone from the
# repository root, it reads the pre-route database REOC_ECO_PREROUTE and
# the changed net names in REOC_ECO_CHANGED, and writes REOC_ECO_OUT.odb
# and .def.

namespace eval keep {
  variable decoder [odb::dbWireDecoder]
  variable wires   [dict create]
  variable guides  [dict create]
  variable extent  {}
}

if {![info exists changed]} {
  read_db $::env(REOC_ECO_PREROUTE)

  # The global router takes its clock nets from timing, so the clock
  # leaves keep to the clock layers only with the constraints loaded.
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT,RVT}_SS_nldm_*]] {
    read_liberty $lib
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  set ::clock_tree_built 1
  read_sdc constraints/reoc_part.flow.sdc
  set_propagated_clock [all_clocks]

  set block [ord::get_db_block]
  set channel [open $::env(REOC_ECO_CHANGED)]
  set changed {}
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "keep: changed net $name is not in the database"
    }
    lappend changed $net
  }
  close $channel
  set eco_out $::env(REOC_ECO_OUT)
  array set ::env {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 MIN_CLK_ROUTING_LAYER M4}
  source [file join [file dirname [info script]] .. flow reoc_part route.tcl]
}

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# The wire's encoding, opcode and operand, and the operands of its
# patches. The decoder gives no patch offsets to Tcl, so they are read
# here, in the order in which the decoder meets them (opcode 14 is a
# patch, followed by three operands).
proc keep::encoding {wire} {
  set path {}
  set patches {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    lappend path $opcode [$wire getData $index]
    if {($opcode & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return [list $path $patches]
}

proc keep::box {swire layer x0 y0 x1 y1 direction} {
  variable extent
  lassign [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] \
    x0 y0 x1 y1
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
  lassign $extent ex0 ey0 ex1 ey1
  set extent [list [expr {min($x0, $ex0)}] [expr {min($y0, $ey0)}] [expr {max($x1, $ex1)}] [expr {max($y1, $ey1)}]]
}

# A wire segment as the router reads one: the layer width, and at each
# end the point's own extension or half the width.
proc keep::segment {swire layer width from to} {
  lassign $from x0 y0 ext0
  lassign $to x1 y1 ext1
  set half [expr {$width / 2}]
  if {$ext0 < 0} {
    set ext0 $half
  }
  if {$ext1 < 0} {
    set ext1 $half
  }
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
  }
  if {$y0 == $y1 && ($x0 != $x1 || [$layer getDirection] eq "HORIZONTAL")} {
    keep::box $swire $layer [expr {$x0 - $ext0}] [expr {$y0 - $half}] \
      [expr {$x1 + $ext1}] [expr {$y0 + $half}] $odb::dbSBox_HORIZONTAL
  } elseif {$x0 == $x1} {
    keep::box $swire $layer [expr {$x0 - $half}] [expr {$y0 - $ext0}] \
      [expr {$x0 + $half}] [expr {$y1 + $ext1}] $odb::dbSBox_VERTICAL
  } else {
    error "keep: diagonal segment on [[$swire getNet] getName]"
  }
}

# A routed net becomes special, its shapes special wires that the
# router reads as fixed. The wire and the guides are set aside and come
# back unchanged in keep::release.
proc keep::hold {net} {
  variable decoder
  variable wires
  variable guides
  set wire [$net getWire]
  lassign [keep::encoding $wire] path patches
  dict set wires $net [list $wire [zlib crc32 $path] [llength $path]]

  variable extent {1e12 1e12 -1e12 -1e12}
  set swire [odb::dbSWire_create $net ROUTED]
  set layer ""
  set point ""
  set patch 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point ""
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          set next [concat [$decoder getPoint] -1]
        } else {
          set next [$decoder getPoint_ext]
        }
        if {$point ne ""} {
          keep::segment $swire $layer $width $point $next
        }
        set point $next
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        lassign $point x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
        if {[$layer getName] eq [[$via getTopLayer] getName]} {
          set layer [$via getBottomLayer]
        } else {
          set layer [$via getTopLayer]
        }
        set width [$layer getWidth]
        set point [list $x $y -1]
      } \
      $odb::dbWireDecoder_RECT {
        lassign $point x y
        lassign [lindex $patches $patch] dx0 dy0 dx1 dy1
        incr patch
        # An odd height would shift the patch by one unit in the router's
        # reading of a horizontal box, so such a patch is laid vertically.
        set direction [expr {($dy1 - $dy0) % 2 == 0 ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
        keep::box $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
          [expr {$x + $dx1}] [expr {$y + $dy1}] $direction
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {
      } \
      default {
        error "keep: wire opcode $opcode on [$net getName] is not read"
      }
  }
  if {$patch != [llength $patches]} {
    error "keep: [$net getName] has [llength $patches] patches, [expr {$patch}] read"
  }

  set kept {}
  foreach guide [$net getGuides] {
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                    [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set guides $net $kept
  $net clearGuides
  dict lappend wires $net $extent
  $wire detach
  $net setSpecial
}

proc keep::release {net} {
  variable wires
  variable guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  lassign [dict get $wires $net] wire signature size
  $wire attach $net
  foreach kept [dict get $guides $net] {
    lassign $kept layer via_layer box congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  lassign [keep::encoding $wire] path
  return [expr {[zlib crc32 $path] == $signature && [llength $path] == $size}]
}

# Whether a held net has a shape on M1 or M2, or a via from M1 or M2,
# inside one of the boxes.
proc keep::crosses {net boxes} {
  lassign [lindex [dict get $keep::wires $net] 3] ex0 ey0 ex1 ey1
  set near {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$ex0 < $x1 && $ex1 > $x0 && $ey0 < $y1 && $ey1 > $y0} {
      lappend near $box
    }
  }
  if {[llength $near] == 0} {
    return 0
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      foreach box $near {
        lassign $box x0 y0 x1 y1
        if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

# A held net given back to the router: its special wires and its old
# wire go, and the global router plans it again.
proc keep::drop {net} {
  variable wires
  variable guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [lindex [dict get $wires $net] 0]
  $wire attach $net
  odb::dbWire_destroy $wire
  dict unset wires $net
  dict unset guides $net
}

proc keep::route {report} {
  set start [clock seconds]
  utl::teeStringBegin
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set log [utl::teeStringEnd]
  set counts [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
  puts "keep: detailed route in [expr {[clock seconds] - $start}] s, violations after each iteration: $counts"
  return [lindex $counts end]
}

# Net names in a marker report
proc keep::named {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    lappend names $name
  }
  close $channel
  return [lsort -unique $names]
}

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

set changed_names [lmap net $changed {$net getName}]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getName] ni $changed_names} {
    lappend held $net
  }
}
set start [clock seconds]
foreach net $held {
  keep::hold $net
}
puts "keep: [llength $held] routed nets held as special wires in [expr {[clock seconds] - $start}] s"

# New cells are those whose every connected signal pin is on a changed
# net. A held wire on M1 or M2 over one of them can bar its pin access
# and leave shorts that no iteration clears, so the nets of such wires
# are routed again with the changed ones.
set new_cells {}
foreach inst [$block getInsts] {
  set pins 0
  set fresh 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    if {[$net getName] ni $changed_names} {
      set fresh 0
      break
    }
  }
  if {$pins && $fresh} {
    set box [$inst getBBox]
    lappend new_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rerouted {}
foreach net $held {
  if {[keep::crosses $net $new_cells]} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  keep::drop $net
  set held [lsearch -all -inline -exact -not $held $net]
}
puts "keep: [llength $new_cells] new cells, [llength $rerouted] held nets over them routed again:\
      [lmap net $rerouted {$net getName}]"

# ----------------------------------------------------------------------
# Access points
# ----------------------------------------------------------------------

# The routed base gives its instances access-point indices up to 3,
# while each master holds only one set, and the router's write-back then
# stopped with SIGSEGV in dbITerm::setAccessPoint. Every access point is
# cleared, so the router computes those of the routed nets again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
  $inst setPinAccessIdx -1
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set count 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set count [expr {max($count, [llength [$mpin getPinAccess]])}]
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      $master clearPinAccess $index
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach point [$bpin getAccessPoints] {
      odb::dbAccessPoint_destroy $point
    }
  }
}

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

# The held wires lower the global router's capacity where they lie, so
# the changed nets may find a crowded gcell. The guides only steer the
# detailed router, which settles the crowding itself.
set start [clock seconds]
global_route -allow_congestion -verbose
puts "keep: global route in [expr {[clock seconds] - $start}] s"
set violations [keep::route ${eco_out}_drc.rpt]

# A marker against a held wire cannot clear while the wire is held, so
# the held nets that the markers name are routed again, once.
set named {}
foreach name [keep::named ${eco_out}_drc.rpt] {
  set net [$block findNet $name]
  if {[lsearch -exact $held $net] >= 0} {
    lappend named $net
  }
}
if {$violations > 0 && [llength $named]} {
  foreach net $named {
    keep::drop $net
    set held [lsearch -all -inline -exact -not $held $net]
    lappend rerouted $net
  }
  global_route -allow_congestion
  file rename -force ${eco_out}_drc.rpt ${eco_out}_drc_round0.rpt
  puts "keep: [llength $named] held nets named by markers routed again: [lmap net $named {$net getName}]"
  set violations [keep::route ${eco_out}_drc.rpt]
}

# ----------------------------------------------------------------------
# Held nets restored
# ----------------------------------------------------------------------

set differ 0
foreach net $held {
  if {![keep::release $net]} {
    incr differ
    puts "keep: the wire of [$net getName] changed while it was held"
  }
}
if {$differ} {
  error "keep: $differ held wires changed"
}
puts "keep: [llength $held] held nets restored with their wires unchanged,\
      [llength $rerouted] routed again, $violations markers"

set unrouted {}
foreach net [concat $changed $rerouted] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "keep: nets left unrouted: $unrouted"
}

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

if {[info exists ::env(REOC_ECO_PREROUTE)]} {
  write_db $eco_out.odb
  write_def $eco_out.def
}
