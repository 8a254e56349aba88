# ----------------------------------------------------------------------
# reoc_part.shift.sdc  partition scan shift mode
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift holds scan_en high, which selects scan_in on every scan flop and
# forces the clock gates open.
set_case_analysis 1 [get_ports scan_en]

source constraints/reoc_part.ports.sdc

