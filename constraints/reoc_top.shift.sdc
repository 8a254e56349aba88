# ----------------------------------------------------------------------
# reoc_top.shift.sdc  top-level scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# pclk
# ----------------------------------------------------------------------

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift holds scan_en high, which selects scan_in on every scan flop and
# forces the clock gates open.
set_case_analysis 1 [get_ports scan_en]

source constraints/reoc_top.ports.sdc
