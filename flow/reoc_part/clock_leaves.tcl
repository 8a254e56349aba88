# ----------------------------------------------------------------------
# clock_leaves.tcl  SRAM clocks on the tree, then timing repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Register leaves
# ----------------------------------------------------------------------

# Walk each root net through the tree's buffers and keep the buffers
# that drive flops. Clock gates end the walk, so no SRAM lands on a
# gated branch.
proc reoc_clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin getIoType] ne "INPUT"} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master]} {
        set output [$inst findITerm Y]
        set next [$output getNet]
        if {$next ne "NULL" && [lsearch -exact $seen [$next getName]] < 0} {
          lappend seen [$next getName]
          lappend nets $next
        }
      } elseif {[string match *DF* $master] && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

proc reoc_driver_xy {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lassign [$pin getAvgXY] found x y
      return [list $x $y]
    }
  }
  error "clock_leaves: [$net getName] has no driver"
}

# ----------------------------------------------------------------------
# Balancing buffers
# ----------------------------------------------------------------------

# The builder counts each clock gate's subtree as a macro's insertion
# delay and pads the ungated register tree to match it. Its estimate is
# high, so the ungated flops came about 90 ps after the gated ones and
# hold failed on thousands of scan and port paths. The padding buffers
# are taken out again.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "clock: $removed balancing buffers removed"

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# Each macro gets a leaf buffer of its own beside its clock pin, driven
# from the same net as the nearest register leaf, so it sees the
# registers' latency without loading their leaf.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {name root_name} $::reoc_sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [reoc_clock_leaves [$block findNet $root_name]] {
    lassign [reoc_driver_xy $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock_leaves: no register leaf under $root_name for $name"
  }

  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set parent [[[$driver getInst] findITerm A] getNet]
    }
  }
  set buffer_name clkbuf_sram_[string map {. _} $name]
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set net [odb::dbNet_create $block ${buffer_name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %-40s from %s" $name [$parent getName]]
}
global_connect

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which exists only now, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(REOC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1

# Hold repair can stop at its buffer limit (RSZ-0060) with endpoints
# left. The run then goes on, and those endpoints stand in the reports.
if {[catch {repair_timing_helper} message]} {
  puts "clock: repair_timing stopped: $message"
}

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
