# ----------------------------------------------------------------------
# reoc_top.ports.sdc  top-level derates, crossings and port budgets
# ----------------------------------------------------------------------

# Sourced by each mode file after its clocks. Times in ps, capacitances
# in fF. Functional budgets are the specification's, counted from the
# mean clock arrival at the registers.

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# Timing views are written with reoc_views set, since a driver on a
# clock port would be counted into every arc of the view.
if {![info exists ::reoc_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_core pclk}]
}
set_load 10 [all_outputs]

# The cells' own 320 ps slew limit also binds at the ports, so that a
# long wire to a pin is repaired like any other.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# APB register accesses cross by a request and acknowledge handshake
# with two-flop synchronizers, and the data is held until acknowledged.
# Each direction is bounded by one clk_core period instead of timed.
set_max_delay 943.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 943.3 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# A synchronized crossing has no hold relation between the clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# The resets are asynchronous and enter through reset synchronizers and,
# for the core reset's copy in the pclk domain, a level synchronizer.
set_max_delay 943.3 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set apb_side  [at_mean_arrival pclk]

# resets, bounded above
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock pclk     0 [get_ports presetn]

# symbol requests from FFT timing
set_input_delay {*}$core_side -max 380 [get_ports req_*]
set_input_delay {*}$core_side -min 0   [get_ports req_*]

# descriptor link from L1 control
set_input_delay  {*}$core_side -max 520 [get_ports {desc_valid desc_first desc_data*}]
set_input_delay  {*}$core_side -min 0   [get_ports {desc_valid desc_first desc_data*}]
set_output_delay {*}$core_side -max 520 [get_ports desc_ready]
set_output_delay {*}$core_side -min 0   [get_ports desc_ready]

# masks to the RE demapper
set_output_delay {*}$core_side -max 425 [get_ports mask_*]
set_output_delay {*}$core_side -min 0   [get_ports mask_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$apb_side -max 2000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 2000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan: chain 33 holds the pclk registers, every other chain clk_core's
set core_scan_in  {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_side -max 300 [get_ports $core_scan_in]
set_input_delay  {*}$core_side -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_side -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$apb_side  -max 300 [get_ports {scan_in[33]}]
set_input_delay  {*}$apb_side  -min 0   [get_ports {scan_in[33]}]
set_output_delay {*}$apb_side  -max 300 [get_ports {scan_out[33]}]
set_output_delay {*}$apb_side  -min 0   [get_ports {scan_out[33]}]
