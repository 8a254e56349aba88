# ----------------------------------------------------------------------
# eco_slew.tcl  the top ECO's repeaters on long extracted nets
# ----------------------------------------------------------------------

# Sourced by flow/lib/eco_repair.tcl (REOC_ECO_CLOCK_TCL, its hook ahead
# of repair_design) with the routed top's extraction loaded. repair_design
# judges a net's wire by its estimate from the placement. On the top's
# west edge net4263 runs about 150 um from wire4264 (BUFx12) to
# place5298, and its extracted slew was 333.6 ps at SS against 320 in
# runs R28 and R32, with ECO slew margins of 10% and 20%: repair_design
# found the net within its limit by the estimate and left it, and the
# touch-up's faster flavour on the driver gave 330.0 ps.
#
# Here every load pin over the slew limit on the extraction gets a
# repeater half-way between its net's driver and the pin. The ECO's
# placement legalises it, and the net is routed again with the others.

set eco_slew_buffer BUFx12_ASAP7_75t_L
utl::teeStringBegin
report_check_types -max_slew -violators
set eco_slew_text [utl::teeStringEnd]
set eco_slew_count 0
foreach {match pin limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $eco_slew_text] {
  set load [get_pins -quiet $pin]
  if {$load eq ""} {
    set load [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  }
  if {[llength $load] != 1} {
    error "eco_slew: the slew report names $pin, which is not one pin"
  }
  set net [get_nets -of_objects $load]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "eco_slew: [get_full_name $net] has no single driver"
  }
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set xy {}
  # A driver may be a partition's output pin or a port.
  foreach object [list $driver $load] {
    lassign [sta::sta_to_db_pin $object] iterm bterm
    if {$iterm ne "NULL" && $iterm ne ""} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "eco_slew: [get_full_name $object] has no shape"
      }
    } elseif {$bterm ne "NULL" && $bterm ne ""} {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      error "eco_slew: [get_full_name $object] is not a pin of the top's database"
    }
    lappend xy $x $y
  }
  lassign $xy x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  incr eco_slew_count
  insert_buffer -buffer_cell $eco_slew_buffer -load_pins $load -location [list $x $y] \
    -buffer_name eco_slew_$eco_slew_count -net_name eco_net_slew_$eco_slew_count
  puts [format "eco_slew: %s at %s ps, %s at (%.1f, %.1f) um drives it" $pin $slew \
          eco_slew_$eco_slew_count $x $y]
}
puts "eco_slew: $eco_slew_count repeaters"

# The partitions' clock pins get their delay stages in the same hook.
source [file join [file dirname [info script]] eco_clock_pins.tcl]
