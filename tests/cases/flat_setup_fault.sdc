# ----------------------------------------------------------------------
# flat_setup_fault.sdc  functional mode with 600 ps setup uncertainty
# ----------------------------------------------------------------------

# Raising the setup uncertainty of clk_core from 28 to 600 ps takes
# 572 ps from every clk_core path, more than any of them has to spare,
# so flat timing must fail setup.
source constraints/reoc_top.func.sdc
set_clock_uncertainty -setup 600 [get_clocks clk_core]
