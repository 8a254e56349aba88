# ----------------------------------------------------------------------
# reoc_part.toml  partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/reoc_part.limits.toml"
design  = "designs/reoc_part.json"
patience = 4

[files]
synth = "build/reoc_part/results/asap7/reoc_part/base/1_2_yosys.v"
odb   = "build/reoc_part/results/asap7/reoc_part/base/6_final.odb"
gds   = "build/reoc_part/results/asap7/reoc_part/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/reoc_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/reoc_part.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The partition's share of each top-level path, as the constraints
# derive it: the time outside the partition, from its mean clock arrival.

[[timing.port]]
name   = "clk_core"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name     = "desc_*"
modes    = ["func"]
input_ns = [0.0, 0.450]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Netlist allowances
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["req_start", "req_length"]
reason = "the change order reads them; the base revision carries them to the west pins only"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"
