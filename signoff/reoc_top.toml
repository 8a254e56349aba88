# ----------------------------------------------------------------------
# reoc_top.toml  top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/reoc_top.limits.toml"
design  = "designs/reoc_top.json"
patience = 8

[files]
synth = "build/reoc_top/results/asap7/reoc_top/base/1_2_yosys.v"
odb   = "build/reoc_top/results/asap7/reoc_top/base/6_final.odb"
gds   = "build/reoc_top/results/asap7/reoc_top/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/reoc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/reoc_top.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Scan, clock and reset ports in both modes, and every port in shift
# mode, where the functional budgets of the specification do not apply.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "reoc_part"
lef  = "build/reoc_part/views/reoc_part.lef"
gds  = "build/reoc_part/results/asap7/reoc_part/base/6_final.gds"
lib  = { slow = "build/reoc_part/views/reoc_part_SS.lib", typical = "build/reoc_part/views/reoc_part_TT.lib", fast = "build/reoc_part/views/reoc_part_FF.lib" }

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, each through its own reset synchronizer"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the top's own flops are swapped to scan flops after floorplan and stitched after global placement"

# ----------------------------------------------------------------------
# Netlist allowances
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave completes from psel and its own pready, so penable adds nothing"
