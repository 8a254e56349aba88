# ----------------------------------------------------------------------
# pins.tcl  reoc_top pin placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------
# Carriers
# ----------------------------------------------------------------------

# Carrier c's request bits face its partition's request pins on the
# west edge, and its mask bits its partition's mask pins on the east.
set request_fields {req_valid req_slot req_sfn req_slot_num req_symbol req_start
                    req_length req_word req_rm_sel}
set mask_fields    {mask_word mask_count mask_valid}

# The bits of carrier in each field, a field being W bits wide per
# carrier and holding carrier c in [c*W +: W].
proc carrier_bits {fields carrier} {
  set names {}
  foreach field $fields {
    set bits {}
    foreach bterm [[reoc::block] getBTerms] {
      if {[regexp "^$field\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits [list $bit [$bterm getName]]
      }
    }
    set bits [lsort -integer -index 0 $bits]
    set width [expr {[llength $bits] / 8}]
    foreach entry [lrange $bits [expr {$carrier * $width}] [expr {($carrier + 1) * $width - 1}]] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

for {set carrier 0} {$carrier < 8} {incr carrier} {
  set base [expr {$reoc::partition_y + $carrier * $reoc::partition_pitch}]
  lassign $reoc::request_band low high
  reoc::pin_column [carrier_bits $request_fields $carrier] west \
    [expr {$base + $low}] [expr {$base + $high}] M4
  reoc::pin_column [carrier_bits $mask_fields $carrier] east \
    [expr {$base + 1.0}] [expr {$base + 93.0}] M4
}

# ----------------------------------------------------------------------
# Shared groups
# ----------------------------------------------------------------------

# Clocks, resets and APB beside carrier 0 and scan beside carrier 1,
# at the south end; the descriptor link beside carrier 3, mid-height
# for the distributor.
foreach {carrier patterns} $reoc::shared_groups {
  set base [expr {$reoc::partition_y + $carrier * $reoc::partition_pitch}]
  lassign $reoc::shared_band low high
  reoc::pin_column [reoc::ports $patterns] west [expr {$base + $low}] [expr {$base + $high}] M4
}

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

# clk_core enters at the west end of the middle channel, where the
# trunk splits to the partition pins and to the register trunk. From
# the south end it took five more trunk stages (about 240 ps at SS),
# and the OCV on that latency comes back as hold time at every input.
set grid [[reoc::block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set clock_y [reoc::snap $reoc::clock_y [reoc::um $track_step] [reoc::um $track_origin]]
place_pin -pin_name clk_core -layer M4 -location [list 0.0 $clock_y] \
  -pin_size {0.240 0.024} -force_to_die_boundary

reoc::check_pins_placed
