# ----------------------------------------------------------------------
# floorplan.tcl  reoc_part macro placement and channel blockages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

lassign [reoc::core] core_x core_y core_right core_top

# ----------------------------------------------------------------------
# Descriptor banks
# ----------------------------------------------------------------------

# D0 over D1 beside the west interface, pins facing the sequencer.
set banks [reoc::macros fakeram_256x64]
if {[llength $banks] != 2} {
  error "floorplan: expected 2 fakeram_256x64, found [llength $banks]"
}
lassign $banks bank0 bank1
set bank_x [expr {$core_x + $reoc::desc_bank_x}]
reoc::place $bank1 $bank_x $reoc::macro_y     MY
reoc::place $bank0 $bank_x $reoc::desc_upper_y MY

# ----------------------------------------------------------------------
# Mask buffer
# ----------------------------------------------------------------------

# M0 (MY), channel A, M1 (R0) back to back with M2 (MY), channel B,
# M3 (R0). Buffer 0 is {M0, M1} and buffer 1 {M2, M3}, so each channel
# holds the pins of one macro of each buffer.
set masks [reoc::macros fakeram_256x128]
if {[llength $masks] != 4} {
  error "floorplan: expected 4 fakeram_256x128, found [llength $masks]"
}
set macro_width [reoc::um [[[lindex $masks 0] getMaster] getWidth]]
set x [expr {$core_right - $reoc::readout_width - 4 * $macro_width - 2 * $reoc::channel_width}]

set step [list $reoc::channel_width 0.0 $reoc::channel_width 0.0]
foreach inst $masks orient {MY R0 MY R0} gap $step {
  reoc::place $inst $x $reoc::macro_y $orient
  set x [expr {[reoc::um [[$inst getBBox] xMax]] + $gap}]
}

# ----------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------

# Soft blockages at both ends of each channel keep global placement
# from piling logic where the channel routes leave. Legalization and
# repair may still use them. A partial blockage would fail the
# legalizer's row check on the taps inside it.
set mask_top [expr {$reoc::macro_y + [reoc::um [[[lindex $masks 0] getMaster] getHeight]]}]
foreach {west east} $masks {
  set x_low  [reoc::pin_edge $west]
  set x_high [reoc::pin_edge $east]
  create_blockage -region [list $x_low $core_y $x_high [expr {$reoc::macro_y + $reoc::mouth_depth}]] -soft
  create_blockage -region [list $x_low [expr {$mask_top - $reoc::mouth_depth}] $x_high $core_top] -soft
}
