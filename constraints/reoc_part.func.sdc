# ----------------------------------------------------------------------
# reoc_part.func.sdc  partition functional mode
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------

create_clock -name clk_core -period 943.3 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode holds scan_en low. The flow times it free instead
# (the .flow.sdc file), so shift paths through the clock gates are
# repaired as well.
set_case_analysis 0 [get_ports scan_en]

source constraints/reoc_part.ports.sdc

