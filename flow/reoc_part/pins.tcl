# ----------------------------------------------------------------------
# pins.tcl  reoc_part pin placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

lassign [reoc::core] core_x core_y core_right core_top

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------

# South to north: scan, status, requests, clock and reset near
# mid-height for a balanced tree, then the descriptor link. req_start
# and req_length sit beside req_symbol for the change order's in-PDSCH
# compare. Empty entries leave a gap between groups.
set west [concat \
  [reoc::ports {scan_en scan_in* scan_out*}] {{} {} {}} \
  [reoc::ports {stat_*}] {{} {} {}} \
  [reoc::ports {req_valid req_slot req_sfn* req_slot_num* req_symbol* req_start* \
                req_length* req_word* req_rm_sel*}] {{} {} {}} \
  [reoc::ports {rst_core_n clk_core}] {{} {} {}} \
  [reoc::ports {desc_valid desc_first desc_data* desc_ready}]]

reoc::pin_column $west west [expr {$core_y + 1.0}] [expr {$core_top - 1.0}] M4

# ----------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------

# Mask bits in order, south to north, as the macros hold them.
set east [reoc::ports {mask_word* mask_count* mask_valid}]
reoc::pin_column $east east [expr {$core_y + 1.0}] [expr {$core_top - 1.0}] M4

reoc::check_pins_placed
