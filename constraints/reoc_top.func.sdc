# ----------------------------------------------------------------------
# reoc_top.func.sdc  top-level functional mode
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

create_clock -name clk_core -period 943.3 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------

create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode holds scan_en low. The flow times it free instead
# (the .flow.sdc file), so shift paths through the clock gates are
# repaired as well.
set_case_analysis 0 [get_ports scan_en]

source constraints/reoc_top.ports.sdc

# ----------------------------------------------------------------------
# Partition scan chains
# ----------------------------------------------------------------------

# Chains 0 to 31 belong to the partitions and pass the top without a
# register, from the south end of the west edge to partitions up to
# 750 um away. They carry data only while shifting at 100 MHz, so each
# gets ten functional periods here, with its hold check on the launch
# edge. The scan shift simulation asserts this timing at the ports
# (scripts/scan/scan_protocol.sv).
set partition_scan_in  {}
set partition_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend partition_scan_in  "scan_in\[$chain\]"
  lappend partition_scan_out "scan_out\[$chain\]"
}
set_multicycle_path -setup 10 -from [get_ports $partition_scan_in]
# hold stays on the launch edge
set_multicycle_path -hold 9 -from [get_ports $partition_scan_in]
set_multicycle_path -setup 10 -to [get_ports $partition_scan_out]
# hold stays on the launch edge
set_multicycle_path -hold 9 -to [get_ports $partition_scan_out]
