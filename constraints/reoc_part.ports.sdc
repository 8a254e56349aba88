# ----------------------------------------------------------------------
# reoc_part.ports.sdc  partition derates, drivers and port budgets
# ----------------------------------------------------------------------

# Sourced by each mode file after its clock. Times in ps, capacitances
# in fF. Budgets are the share of each top-level path that lies outside
# the partition, counted from the partition's mean clock arrival. Every
# top register on a partition pin is clocked to match that arrival.
#
#   interface            top end                   outside max  min
#   req_*, rst_core_n    E1 register, 20 um west    300          0
#   desc_valid/first/data distributor, up to 450 um  450          0
#   desc_ready, stat_*   west column register       300          0
#   mask_*               E8 register, 12 um east    300          0
#   scan_en, scan_in     top scan ports             300          0
#   scan_out             top scan ports             300          0
#
# A register-to-register top path needs about 70 ps of clock-to-output
# and 30 ps of skew, plus about 45 ps per 100 um of repeated wire. The
# 300 ps shares hold at least twice that figure; the descriptor share
# holds about 1.5 times it for the longest run of 450 um. The partition
# keeps at least 465 ps of the 943 ps period for its own edge register,
# which needs under 100.

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs

# The clock port is driven by a tap buffer of the top's trunk, taken as
# a BUFx8, the strongest driver that the sign-off port rules accept.
# Timing views for the top are written with reoc_views set, since a
# driver on the clock port would be counted into every arc of the view.
if {![info exists ::reoc_views]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_core]
}

# one register input and up to 20 um of wire
set_load 5 [all_outputs]

# The cells' own 320 ps slew limit also binds at the ports, so that a
# long wire to a pin is repaired like any other.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# requests and reset
set request_inputs [get_ports {req_* rst_core_n}]
set_input_delay {*}$outside -max 300 $request_inputs
set_input_delay {*}$outside -min 0   $request_inputs

# descriptor link
set descriptor_inputs [get_ports {desc_valid desc_first desc_data*}]
set_input_delay  {*}$outside -max 450 $descriptor_inputs
set_input_delay  {*}$outside -min 0   $descriptor_inputs
set_output_delay {*}$outside -max 300 [get_ports desc_ready]
set_output_delay {*}$outside -min 0   [get_ports desc_ready]

# status
set_output_delay {*}$outside -max 300 [get_ports stat_*]
set_output_delay {*}$outside -min 0   [get_ports stat_*]

# masks
set_output_delay {*}$outside -max 300 [get_ports mask_*]
set_output_delay {*}$outside -min 0   [get_ports mask_*]

# scan
set_input_delay  {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
