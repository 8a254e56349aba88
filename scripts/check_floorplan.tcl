# ----------------------------------------------------------------------
# check_floorplan.tcl  placed design against floorplan and scan targets
# ----------------------------------------------------------------------

# Run by make through ORFS (make run), which supplies the level's flow
# settings and Liberty lists. REOC_DB names the placed database and
# REOC_SDC its constraints, which give the chains' clock. Every failed
# rule prints a FAIL line, and the script then exits with 1.

source [file join [file dirname [info script]] .. flow lib reoc.tcl]

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Utilization is counted as cells, taps and macros over the core. The
# 52% target holds for the routed database, so the placed one may not
# exceed it. Channel rows narrower than 14 um take no taps. An empty
# value leaves a rule out for that level.
set targets [dict create \
  reoc_part [dict create \
    utilization     {44.0 52.0} \
    top_layer       M6 \
    supply_layer    M6 \
    chains          {0 clk_core 1 clk_core 2 clk_core 3 clk_core} \
    not_last        {} \
    keepout         3.0 \
    channel_rows    14.0 \
    edge_margin     4.0 \
    stack_channel   {} \
    columns         {} \
    west            {req_* desc_* stat_* scan_* clk_core rst_core_n} \
    east            {mask_*} \
    in_order        {mask_word*} \
    orient          {fakeram_256x64 {MY MY} fakeram_256x128 {MY R0 MY R0}}] \
  reoc_top [dict create \
    utilization     {} \
    top_layer       M7 \
    supply_layer    M9 \
    chains          {32 clk_core 33 pclk} \
    not_last        {*_sync.stage1*} \
    keepout         {} \
    channel_rows    {} \
    edge_margin     {} \
    stack_channel   12.0 \
    columns         {west {18.0 22.0} east {10.0 14.0}} \
    west            {req_* desc_* apb_* scan_* clk_core rst_core_n pclk presetn} \
    east            {mask_*} \
    in_order        {mask_word*} \
    orient          {reoc_part {R0 R0 R0 R0 R0 R0 R0 R0}}]]

set design $::env(DESIGN_NAME)
if {![dict exists $targets $design]} {
  puts "FAIL settings: no targets for $design"
  exit 1
}
set target [dict get $targets $design]

set failures 0
proc fail {rule message} {
  puts "FAIL $rule: $message"
  set ::failed($rule) 1
  incr ::failures
}
proc pass {rule message} {
  if {![info exists ::failed($rule)]} {
    puts "ok   $rule: $message"
  }
}

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(REOC_DB)
read_sdc $::env(REOC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
lassign [reoc::core] core_x core_y core_right core_top

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set top_layer [dict get $target top_layer]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_layer [dict get $target supply_layer]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_layer} {
        fail layers "supply pin [$bterm getName] on [$layer getName], target $supply_layer"
      }
      if {!$supply && [$layer getRoutingLevel] > $top_level} {
        fail layers "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}
pass layers "signal routing and pins up to $top_layer, supply pins on $supply_layer"

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

lassign [reoc::utilization] utilization cell_area macro_area core_area
set figure [format "%.2f%% (cells and taps %.0f, macros %.0f, core %.0f um2)" \
              $utilization $cell_area $macro_area $core_area]
if {[llength [dict get $target utilization]]} {
  lassign [dict get $target utilization] low high
  if {$utilization < $low || $utilization > $high} {
    fail utilization "$figure, target $low..$high%"
  } else {
    pass utilization $figure
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macros [reoc::macros *]
foreach line [reoc::macro_faults] {
  fail macros $line
}
foreach inst $macros {
  set box [$inst getBBox]
  set south [expr {[reoc::um [$box yMin]] - $core_y}]
  set north [expr {$core_top - [reoc::um [$box yMax]]}]
  set margin [dict get $target edge_margin]
  if {$margin ne "" && min($south, $north) < $margin - 1e-6} {
    fail macros [format "%s is %.2f um from the south and %.2f from the north edge" \
                   [$inst getName] $south $north]
  }
}
pass macros "[llength $macros] macros fixed, inside the die, on the grids and apart"

# orientation, west to east then south to north for each master
dict for {master orients} [dict get $target orient] {
  set placed {}
  foreach inst [reoc::macros $master] {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y [$inst getOrient] [$inst getName]]
  }
  set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
  set seen [lmap entry $placed {lindex $entry 2}]
  if {$seen ne $orients} {
    fail orientation "$master west to east: $seen, target $orients"
  } else {
    pass orientation "$master west to east: $seen"
  }
}

# Every pin edge faces open rows: another pin edge across a channel with
# rows at least channel_rows wide, or the rest of the core.
if {[dict get $target channel_rows] ne ""} {
  foreach inst $macros {
    set edge [reoc::pin_edge $inst]
    set box [$inst getBBox]
    set facing_east [expr {[$inst getOrient] eq "MY"}]
    set nearest [expr {$facing_east ? $core_right : $core_x}]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$facing_east && [reoc::um [$other_box xMin]] >= $edge - 1e-6} {
        set nearest [expr {min($nearest, [reoc::um [$other_box xMin]])}]
      }
      if {!$facing_east && [reoc::um [$other_box xMax]] <= $edge + 1e-6} {
        set nearest [expr {max($nearest, [reoc::um [$other_box xMax]])}]
      }
    }
    set widest 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
        continue
      }
      set row_low [reoc::um [$row_box xMin]]
      set row_high [reoc::um [$row_box xMax]]
      if {$row_low >= min($edge, $nearest) - 1e-6 && $row_high <= max($edge, $nearest) + 1e-6} {
        set widest [expr {max($widest, $row_high - $row_low)}]
      }
    }
    if {$widest < [dict get $target channel_rows] - 1e-6} {
      fail channels [format "%s pin edge at %.2f faces rows %.2f um wide" [$inst getName] $edge $widest]
    }
  }
  pass channels "[llength $macros] pin edges checked for rows of [dict get $target channel_rows] um"
}

# Stacked blocks keep channels no wider than stack_channel, and the
# columns beside them keep their widths.
if {[dict get $target stack_channel] ne ""} {
  set boxes [lsort -integer -index 1 [lmap inst $macros {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  }]]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    set gap [reoc::um [expr {[lindex $upper 1] - [lindex $lower 3]}]]
    if {$gap > [dict get $target stack_channel] + 1e-6} {
      fail channels [format "%.2f um between %s and %s" $gap [lindex $lower 4] [lindex $upper 4]]
    }
  }
  pass channels "[llength $boxes] blocks stacked with channels of [dict get $target stack_channel] um or less"
}
dict for {side range} [dict get $target columns] {
  lassign $range low high
  foreach inst $macros {
    set box [$inst getBBox]
    set width [expr {$side eq "west" ? [reoc::um [$box xMin]] - $core_x : $core_right - [reoc::um [$box xMax]]}]
    if {$width < $low - 1e-6 || $width > $high + 1e-6} {
      fail columns [format "%s column beside %s is %.2f um, target %.1f..%.1f" $side [$inst getName] $width $low $high]
    }
  }
  pass columns "$side column within $low..$high um"
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

if {[dict get $target keepout] ne ""} {
  set violations [reoc::keepout_violations [dict get $target keepout]]
  foreach line [lrange $violations 0 9] {
    fail keepout $line
  }
  if {![llength $violations]} {
    pass keepout "no M5 strap or upper supply via within [dict get $target keepout] um of a pin edge"
  }
}

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend sides west }
      if {[$box xMax] == [$die xMax]} { lappend sides east }
      if {[$box yMin] == [$die yMin]} { lappend sides south }
      if {[$box yMax] == [$die yMax]} { lappend sides north }
    }
  }
  return [lsort -unique $sides]
}

set checked 0
foreach side {west east} {
  foreach name [reoc::ports [dict get $target $side]] {
    set seen [pin_side [$block findBTerm $name]]
    if {$seen ne $side} {
      fail pins "$name on [expr {$seen eq {} ? {no edge} : $seen}], target $side"
    }
    incr checked
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [pin_side $bterm] eq ""} {
    fail pins "[$bterm getName] is on no edge"
  }
}
foreach pattern [dict get $target in_order] {
  set last -1
  foreach name [reoc::ports $pattern] {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {[$box yMin] <= $last} {
      fail pins "$name is not north of the bit before it"
    }
    set last [$box yMin]
  }
}
pass pins "$checked signal pins checked for side"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Follow each chain from scan_in[i] through SI pins, buffers and
# inverters to scan_out[i]. Functional loads of a QN are passed over.
proc chain_step {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
foreach {chain clock} [dict get $target chains] {
  set clocked {}
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
  }
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail chains "scan_in\[$chain\] does not exist"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended ""
  while {$net ne "NULL"} {
    set next [chain_step $net]
    if {[llength $next] != 1} {
      fail chains "chain $chain branches or stops after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set ended $item
      break
    }
    set name [$item getName]
    if {[dict get $flops $name]} {
      fail chains "$name is on a chain twice"
      break
    }
    dict set flops $name 1
    if {![dict exists $clocked $name]} {
      fail chains "$name on chain $chain is not clocked by $clock"
    }
    incr length
    set last $name
    set net [[$item findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    fail chains "chain $chain ends at [expr {$ended eq {} ? {no port} : $ended}], target scan_out\[$chain\]"
  }
  foreach pattern [dict get $target not_last] {
    if {[string match $pattern $last]} {
      fail chains "chain $chain ends on synchronizer stage $last"
    }
  }
  dict lappend lengths $clock $length
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} {
  fail chains "$loose scan flops are on no chain"
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail chains "$clock chain lengths $counts differ by more than one"
  }
}
pass chains "chains of $lengths flops, [dict size $flops] scan flops"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules met"
