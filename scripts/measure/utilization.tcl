# ----------------------------------------------------------------------
# utilization.tcl  utilization and outline of the routed partition
# ----------------------------------------------------------------------

# Utilization is standard cells, taps and macros over the core area, as
# for the placed database. Tie cells count as standard cells. Fill and
# decap cells are class CORE SPACER in the kit's LEF and do not count.

foreach name {MEASURE_DB MEASURE_TARGET MEASURE_TOLERANCE} {
  if {![info exists ::env($name)]} {
    puts "FAIL utilization: $name is not set"
    exit 1
  }
}
if {![file exists $::env(MEASURE_DB)]} {
  puts "FAIL utilization: missing $::env(MEASURE_DB)"
  exit 1
}
read_db $::env(MEASURE_DB)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

foreach kind {cells taps fill macros} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    puts "FAIL utilization: [$inst getName] is a [$master getName] of class $type"
    exit 1
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
if {$count(cells) == 0} {
  puts "FAIL utilization: no standard cells in $::env(MEASURE_DB)"
  exit 1
}

proc size {box} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$box dx]) / $micron}] [expr {double([$box dy]) / $micron}]]
}
lassign [size [$block getDieArea]] die_width die_height
lassign [size [$block getCoreArea]] core_width core_height
set core_area [expr {$core_width * $core_height}]
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

# Outline for the target at this area, core height and margins
set target $::env(MEASURE_TARGET)
set target_core_width [expr {$used / ($target / 100.0) / $core_height}]
set target_die_width [expr {$target_core_width + $die_width - $core_width}]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "utilization: $::env(MEASURE_DB)"
foreach kind {cells taps macros fill} label {"standard cells" "taps" "macros" "fill and decap"} {
  puts [format "  %-16s %8d  %11.1f um2" $label $count($kind) $area($kind)]
}
puts [format "  %-16s %8s  %11.1f um2" "counted" "" $used]
puts [format "  %-16s %8.3f x %8.3f um  %11.1f um2" core $core_width $core_height $core_area]
puts [format "  %-16s %8.3f x %8.3f um  %11.1f um2" die $die_width $die_height \
        [expr {$die_width * $die_height}]]
puts [format "  %-16s %8.3f x %8.3f um  (core %.3f um wide, %.2f:1)" "die for $target%" \
        $target_die_width $die_height $target_core_width [expr {$target_die_width / $die_height}]]

set low [expr {$target - $::env(MEASURE_TOLERANCE)}]
set high [expr {$target + $::env(MEASURE_TOLERANCE)}]
set figure [format "%.2f%%, target %.1f..%.1f%%" $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  puts "FAIL utilization: $figure"
  exit 1
}
puts "PASS utilization: $figure"
