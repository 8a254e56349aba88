# ----------------------------------------------------------------------
# slvt.tcl  SLVT share of partition, top and whole design
# ----------------------------------------------------------------------

# Cells are the standard cells that carry logic, ties included. Taps,
# fill and decap cells (classes CORE WELLTAP and CORE SPACER) and macros
# are left out. A cell is SLVT when its master ends in _SL.

foreach name {MEASURE_PART_DB MEASURE_TOP_DB MEASURE_LIMIT} {
  if {![info exists ::env($name)]} {
    puts "FAIL slvt: $name is not set"
    exit 1
  }
}
set limit $::env(MEASURE_LIMIT)

# Cells, SLVT cells and partition instances of one database
proc count {path} {
  if {![file exists $path]} {
    puts "FAIL slvt: missing $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells 0
  set slvt 0
  set partitions 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "reoc_part"} {
        incr partitions
      }
      continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db
  if {$cells == 0} {
    puts "FAIL slvt: no standard cells in $path"
    exit 1
  }
  return [list $cells $slvt $partitions]
}

lassign [count $::env(MEASURE_PART_DB)] part_cells part_slvt
lassign [count $::env(MEASURE_TOP_DB)] top_cells top_slvt partitions
if {$partitions == 0} {
  puts "FAIL slvt: no reoc_part instance in $::env(MEASURE_TOP_DB)"
  exit 1
}
set design_cells [expr {$partitions * $part_cells + $top_cells}]
set design_slvt [expr {$partitions * $part_slvt + $top_slvt}]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "slvt: partition $::env(MEASURE_PART_DB)"
puts "slvt: top       $::env(MEASURE_TOP_DB)"
puts [format "  %-30s %8s %8s %7s" level cells SLVT share]
set failures 0
foreach label [list partition "top, own cells" "design, $partitions partitions and top"] \
        cells [list $part_cells $top_cells $design_cells] \
        slvt [list $part_slvt $top_slvt $design_slvt] {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "  %-30s %8d %8d %6.2f%%" $label $cells $slvt $share]
  if {$share > $limit} {
    puts [format "FAIL slvt: %s %.2f%%, limit %.1f%%" $label $share $limit]
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts [format "PASS slvt: %.2f%% of the design's cells, every level within %.1f%%" \
        [expr {100.0 * $design_slvt / $design_cells}] $limit]
