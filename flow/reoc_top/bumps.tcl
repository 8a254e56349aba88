# ----------------------------------------------------------------------
# bumps.tcl  reoc_top bump feed points for the sign-off drop analysis
# ----------------------------------------------------------------------

# REOC_DB=DB openroad -exit -no_init flow/reoc_top/bumps.tcl
# prints the [power] sources of signoff/reoc_top.toml. Each rail has a
# bump wherever its own M8 and M9 straps cross, 50.4 um apart, and the
# 16 um pad over the bump meets the M9 strap at three points along it.

read_db $::env(REOC_DB)
set block [ord::get_db_block]
set die_top [expr {[[$block getDieArea] yMax] / 1000.0}]

set pad_half 8.0
set offsets {-6.0 0.0 6.0}

proc centres {net layer axis} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$axis eq "x"} {
        lappend found [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      } else {
        lappend found [expr {([$box yMin] + [$box yMax]) / 2000.0}]
      }
    }
  }
  return [lsort -real -unique $found]
}

puts "\[power\]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set points {}
  foreach y [centres $net M8 y] {
    if {$y - $pad_half < 0.0 || $y + $pad_half > $die_top} {
      continue
    }
    foreach x [centres $net M9 x] {
      set line {}
      foreach offset $offsets {
        lappend line [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
      lappend points [join $line ", "]
    }
  }
  puts "sources.$name = \["
  foreach line $points {
    puts "  $line,"
  }
  puts "\]"
}
