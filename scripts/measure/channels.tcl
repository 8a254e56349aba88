# ----------------------------------------------------------------------
# channels.tcl  channels between the stacked partitions of the top
# ----------------------------------------------------------------------

foreach name {MEASURE_DB MEASURE_LIMIT MEASURE_PARTITIONS} {
  if {![info exists ::env($name)]} {
    puts "FAIL channels: $name is not set"
    exit 1
  }
}
set limit $::env(MEASURE_LIMIT)
if {![file exists $::env(MEASURE_DB)]} {
  puts "FAIL channels: missing $::env(MEASURE_DB)"
  exit 1
}
read_db $::env(MEASURE_DB)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Partitions, south to north
# ----------------------------------------------------------------------

set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "reoc_part"} {
    set box [$inst getBBox]
    lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [string map {\\ {}} [$inst getName]]]
  }
}
if {[llength $boxes] != $::env(MEASURE_PARTITIONS)} {
  puts "FAIL channels: [llength $boxes] reoc_part instances, the stack holds $::env(MEASURE_PARTITIONS)"
  exit 1
}
set boxes [lsort -integer -index 0 $boxes]

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

puts "channels: $::env(MEASURE_DB)"
puts [format "  %-28s %-28s %9s" south north "gap (um)"]
set failures 0
set widest 0.0
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  lassign $lower - lower_top lower_west lower_east lower_name
  lassign $upper upper_bottom - upper_west upper_east upper_name
  set gap [expr {double($upper_bottom - $lower_top) / $micron}]
  set widest [expr {max($widest, $gap)}]
  puts [format "  %-28s %-28s %9.3f" $lower_name $upper_name $gap]
  if {$upper_west >= $lower_east || $lower_west >= $upper_east} {
    puts "FAIL channels: $upper_name is not stacked over $lower_name"
    incr failures
  } elseif {$gap < 0} {
    puts [format "FAIL channels: %s overlaps %s by %.3f um" $upper_name $lower_name [expr {-$gap}]]
    incr failures
  } elseif {$gap > $limit + 1e-6} {
    puts [format "FAIL channels: %.3f um between %s and %s, limit %.1f um" $gap $lower_name $upper_name $limit]
    incr failures
  }
}

# The south and north ends have no column and are reported without a
# limit, since only channels between partitions are bounded.
set die [$block getDieArea]
set core [$block getCoreArea]
set south [lindex $boxes 0 0]
set north [lindex $boxes end 1]
foreach label {"south end" "north end"} \
        to_core [list [expr {$south - [$core yMin]}] [expr {[$core yMax] - $north}]] \
        to_die [list [expr {$south - [$die yMin]}] [expr {[$die yMax] - $north}]] {
  puts [format "  %-28s %.3f um to the core edge, %.3f um to the die edge" $label \
          [expr {double($to_core) / $micron}] [expr {double($to_die) / $micron}]]
}

if {$failures} {
  exit 1
}
puts [format "PASS channels: widest %.3f um between %d partitions, limit %.1f um" \
        $widest [llength $boxes] $limit]
