# ----------------------------------------------------------------------
# reoc_top.flow.sdc  implementation constraints, scan_en free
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

# scan_en stays free here, so the flow also times and repairs the shift
# paths through the clock gates and scan muxes at the functional period.

source constraints/reoc_top.ports.sdc

# ----------------------------------------------------------------------
# scan_en
# ----------------------------------------------------------------------

# scan_en changes only between shift and capture, and the test program
# holds it for a 10 ns shift period before the next capture edge, so its
# paths get ten functional cycles. One cycle cannot carry it across the
# die to every scan flop.
set_multicycle_path -setup 10 -from [get_ports scan_en]
# The hold check stays on the launch edge.
set_multicycle_path -hold 9 -from [get_ports scan_en]
