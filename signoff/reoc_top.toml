# ----------------------------------------------------------------------
# reoc_top.toml  top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/reoc_top.limits.toml"
design  = "designs/reoc_top.json"
patience = 8

# The partition views that the top was built with: the placed
# partition's, or the routed one's with -D views=build/reoc_part/handoff
[vars]
views = "build/reoc_part/views"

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
lef  = "$views/reoc_part.lef"
gds  = "$views/reoc_part.gds"
lib  = { slow = "$views/reoc_part_SS.lib", typical = "$views/reoc_part_TT.lib", fast = "$views/reoc_part_FF.lib" }

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Bumps on M9, 50.4 um apart on each rail, three feed points under each
# 16 um pad. Written by flow/reoc_top/bumps.tcl from the floorplan.
[power]
sources.VDD = [
  ["M9", 39.940, 33.670], ["M9", 39.940, 39.670], ["M9", 39.940, 45.670],
  ["M9", 90.340, 33.670], ["M9", 90.340, 39.670], ["M9", 90.340, 45.670],
  ["M9", 140.740, 33.670], ["M9", 140.740, 39.670], ["M9", 140.740, 45.670],
  ["M9", 191.140, 33.670], ["M9", 191.140, 39.670], ["M9", 191.140, 45.670],
  ["M9", 241.540, 33.670], ["M9", 241.540, 39.670], ["M9", 241.540, 45.670],
  ["M9", 39.940, 84.070], ["M9", 39.940, 90.070], ["M9", 39.940, 96.070],
  ["M9", 90.340, 84.070], ["M9", 90.340, 90.070], ["M9", 90.340, 96.070],
  ["M9", 140.740, 84.070], ["M9", 140.740, 90.070], ["M9", 140.740, 96.070],
  ["M9", 191.140, 84.070], ["M9", 191.140, 90.070], ["M9", 191.140, 96.070],
  ["M9", 241.540, 84.070], ["M9", 241.540, 90.070], ["M9", 241.540, 96.070],
  ["M9", 39.940, 134.470], ["M9", 39.940, 140.470], ["M9", 39.940, 146.470],
  ["M9", 90.340, 134.470], ["M9", 90.340, 140.470], ["M9", 90.340, 146.470],
  ["M9", 140.740, 134.470], ["M9", 140.740, 140.470], ["M9", 140.740, 146.470],
  ["M9", 191.140, 134.470], ["M9", 191.140, 140.470], ["M9", 191.140, 146.470],
  ["M9", 241.540, 134.470], ["M9", 241.540, 140.470], ["M9", 241.540, 146.470],
  ["M9", 39.940, 184.870], ["M9", 39.940, 190.870], ["M9", 39.940, 196.870],
  ["M9", 90.340, 184.870], ["M9", 90.340, 190.870], ["M9", 90.340, 196.870],
  ["M9", 140.740, 184.870], ["M9", 140.740, 190.870], ["M9", 140.740, 196.870],
  ["M9", 191.140, 184.870], ["M9", 191.140, 190.870], ["M9", 191.140, 196.870],
  ["M9", 241.540, 184.870], ["M9", 241.540, 190.870], ["M9", 241.540, 196.870],
  ["M9", 39.940, 235.270], ["M9", 39.940, 241.270], ["M9", 39.940, 247.270],
  ["M9", 90.340, 235.270], ["M9", 90.340, 241.270], ["M9", 90.340, 247.270],
  ["M9", 140.740, 235.270], ["M9", 140.740, 241.270], ["M9", 140.740, 247.270],
  ["M9", 191.140, 235.270], ["M9", 191.140, 241.270], ["M9", 191.140, 247.270],
  ["M9", 241.540, 235.270], ["M9", 241.540, 241.270], ["M9", 241.540, 247.270],
  ["M9", 39.940, 285.670], ["M9", 39.940, 291.670], ["M9", 39.940, 297.670],
  ["M9", 90.340, 285.670], ["M9", 90.340, 291.670], ["M9", 90.340, 297.670],
  ["M9", 140.740, 285.670], ["M9", 140.740, 291.670], ["M9", 140.740, 297.670],
  ["M9", 191.140, 285.670], ["M9", 191.140, 291.670], ["M9", 191.140, 297.670],
  ["M9", 241.540, 285.670], ["M9", 241.540, 291.670], ["M9", 241.540, 297.670],
  ["M9", 39.940, 336.070], ["M9", 39.940, 342.070], ["M9", 39.940, 348.070],
  ["M9", 90.340, 336.070], ["M9", 90.340, 342.070], ["M9", 90.340, 348.070],
  ["M9", 140.740, 336.070], ["M9", 140.740, 342.070], ["M9", 140.740, 348.070],
  ["M9", 191.140, 336.070], ["M9", 191.140, 342.070], ["M9", 191.140, 348.070],
  ["M9", 241.540, 336.070], ["M9", 241.540, 342.070], ["M9", 241.540, 348.070],
  ["M9", 39.940, 386.470], ["M9", 39.940, 392.470], ["M9", 39.940, 398.470],
  ["M9", 90.340, 386.470], ["M9", 90.340, 392.470], ["M9", 90.340, 398.470],
  ["M9", 140.740, 386.470], ["M9", 140.740, 392.470], ["M9", 140.740, 398.470],
  ["M9", 191.140, 386.470], ["M9", 191.140, 392.470], ["M9", 191.140, 398.470],
  ["M9", 241.540, 386.470], ["M9", 241.540, 392.470], ["M9", 241.540, 398.470],
  ["M9", 39.940, 436.870], ["M9", 39.940, 442.870], ["M9", 39.940, 448.870],
  ["M9", 90.340, 436.870], ["M9", 90.340, 442.870], ["M9", 90.340, 448.870],
  ["M9", 140.740, 436.870], ["M9", 140.740, 442.870], ["M9", 140.740, 448.870],
  ["M9", 191.140, 436.870], ["M9", 191.140, 442.870], ["M9", 191.140, 448.870],
  ["M9", 241.540, 436.870], ["M9", 241.540, 442.870], ["M9", 241.540, 448.870],
  ["M9", 39.940, 487.270], ["M9", 39.940, 493.270], ["M9", 39.940, 499.270],
  ["M9", 90.340, 487.270], ["M9", 90.340, 493.270], ["M9", 90.340, 499.270],
  ["M9", 140.740, 487.270], ["M9", 140.740, 493.270], ["M9", 140.740, 499.270],
  ["M9", 191.140, 487.270], ["M9", 191.140, 493.270], ["M9", 191.140, 499.270],
  ["M9", 241.540, 487.270], ["M9", 241.540, 493.270], ["M9", 241.540, 499.270],
  ["M9", 39.940, 537.670], ["M9", 39.940, 543.670], ["M9", 39.940, 549.670],
  ["M9", 90.340, 537.670], ["M9", 90.340, 543.670], ["M9", 90.340, 549.670],
  ["M9", 140.740, 537.670], ["M9", 140.740, 543.670], ["M9", 140.740, 549.670],
  ["M9", 191.140, 537.670], ["M9", 191.140, 543.670], ["M9", 191.140, 549.670],
  ["M9", 241.540, 537.670], ["M9", 241.540, 543.670], ["M9", 241.540, 549.670],
  ["M9", 39.940, 588.070], ["M9", 39.940, 594.070], ["M9", 39.940, 600.070],
  ["M9", 90.340, 588.070], ["M9", 90.340, 594.070], ["M9", 90.340, 600.070],
  ["M9", 140.740, 588.070], ["M9", 140.740, 594.070], ["M9", 140.740, 600.070],
  ["M9", 191.140, 588.070], ["M9", 191.140, 594.070], ["M9", 191.140, 600.070],
  ["M9", 241.540, 588.070], ["M9", 241.540, 594.070], ["M9", 241.540, 600.070],
  ["M9", 39.940, 638.470], ["M9", 39.940, 644.470], ["M9", 39.940, 650.470],
  ["M9", 90.340, 638.470], ["M9", 90.340, 644.470], ["M9", 90.340, 650.470],
  ["M9", 140.740, 638.470], ["M9", 140.740, 644.470], ["M9", 140.740, 650.470],
  ["M9", 191.140, 638.470], ["M9", 191.140, 644.470], ["M9", 191.140, 650.470],
  ["M9", 241.540, 638.470], ["M9", 241.540, 644.470], ["M9", 241.540, 650.470],
  ["M9", 39.940, 688.870], ["M9", 39.940, 694.870], ["M9", 39.940, 700.870],
  ["M9", 90.340, 688.870], ["M9", 90.340, 694.870], ["M9", 90.340, 700.870],
  ["M9", 140.740, 688.870], ["M9", 140.740, 694.870], ["M9", 140.740, 700.870],
  ["M9", 191.140, 688.870], ["M9", 191.140, 694.870], ["M9", 191.140, 700.870],
  ["M9", 241.540, 688.870], ["M9", 241.540, 694.870], ["M9", 241.540, 700.870],
  ["M9", 39.940, 739.270], ["M9", 39.940, 745.270], ["M9", 39.940, 751.270],
  ["M9", 90.340, 739.270], ["M9", 90.340, 745.270], ["M9", 90.340, 751.270],
  ["M9", 140.740, 739.270], ["M9", 140.740, 745.270], ["M9", 140.740, 751.270],
  ["M9", 191.140, 739.270], ["M9", 191.140, 745.270], ["M9", 191.140, 751.270],
  ["M9", 241.540, 739.270], ["M9", 241.540, 745.270], ["M9", 241.540, 751.270],
  ["M9", 39.940, 789.670], ["M9", 39.940, 795.670], ["M9", 39.940, 801.670],
  ["M9", 90.340, 789.670], ["M9", 90.340, 795.670], ["M9", 90.340, 801.670],
  ["M9", 140.740, 789.670], ["M9", 140.740, 795.670], ["M9", 140.740, 801.670],
  ["M9", 191.140, 789.670], ["M9", 191.140, 795.670], ["M9", 191.140, 801.670],
  ["M9", 241.540, 789.670], ["M9", 241.540, 795.670], ["M9", 241.540, 801.670],
]
sources.VSS = [
  ["M9", 14.740, 8.470], ["M9", 14.740, 14.470], ["M9", 14.740, 20.470],
  ["M9", 65.140, 8.470], ["M9", 65.140, 14.470], ["M9", 65.140, 20.470],
  ["M9", 115.540, 8.470], ["M9", 115.540, 14.470], ["M9", 115.540, 20.470],
  ["M9", 165.940, 8.470], ["M9", 165.940, 14.470], ["M9", 165.940, 20.470],
  ["M9", 216.340, 8.470], ["M9", 216.340, 14.470], ["M9", 216.340, 20.470],
  ["M9", 266.740, 8.470], ["M9", 266.740, 14.470], ["M9", 266.740, 20.470],
  ["M9", 14.740, 58.870], ["M9", 14.740, 64.870], ["M9", 14.740, 70.870],
  ["M9", 65.140, 58.870], ["M9", 65.140, 64.870], ["M9", 65.140, 70.870],
  ["M9", 115.540, 58.870], ["M9", 115.540, 64.870], ["M9", 115.540, 70.870],
  ["M9", 165.940, 58.870], ["M9", 165.940, 64.870], ["M9", 165.940, 70.870],
  ["M9", 216.340, 58.870], ["M9", 216.340, 64.870], ["M9", 216.340, 70.870],
  ["M9", 266.740, 58.870], ["M9", 266.740, 64.870], ["M9", 266.740, 70.870],
  ["M9", 14.740, 109.270], ["M9", 14.740, 115.270], ["M9", 14.740, 121.270],
  ["M9", 65.140, 109.270], ["M9", 65.140, 115.270], ["M9", 65.140, 121.270],
  ["M9", 115.540, 109.270], ["M9", 115.540, 115.270], ["M9", 115.540, 121.270],
  ["M9", 165.940, 109.270], ["M9", 165.940, 115.270], ["M9", 165.940, 121.270],
  ["M9", 216.340, 109.270], ["M9", 216.340, 115.270], ["M9", 216.340, 121.270],
  ["M9", 266.740, 109.270], ["M9", 266.740, 115.270], ["M9", 266.740, 121.270],
  ["M9", 14.740, 159.670], ["M9", 14.740, 165.670], ["M9", 14.740, 171.670],
  ["M9", 65.140, 159.670], ["M9", 65.140, 165.670], ["M9", 65.140, 171.670],
  ["M9", 115.540, 159.670], ["M9", 115.540, 165.670], ["M9", 115.540, 171.670],
  ["M9", 165.940, 159.670], ["M9", 165.940, 165.670], ["M9", 165.940, 171.670],
  ["M9", 216.340, 159.670], ["M9", 216.340, 165.670], ["M9", 216.340, 171.670],
  ["M9", 266.740, 159.670], ["M9", 266.740, 165.670], ["M9", 266.740, 171.670],
  ["M9", 14.740, 210.070], ["M9", 14.740, 216.070], ["M9", 14.740, 222.070],
  ["M9", 65.140, 210.070], ["M9", 65.140, 216.070], ["M9", 65.140, 222.070],
  ["M9", 115.540, 210.070], ["M9", 115.540, 216.070], ["M9", 115.540, 222.070],
  ["M9", 165.940, 210.070], ["M9", 165.940, 216.070], ["M9", 165.940, 222.070],
  ["M9", 216.340, 210.070], ["M9", 216.340, 216.070], ["M9", 216.340, 222.070],
  ["M9", 266.740, 210.070], ["M9", 266.740, 216.070], ["M9", 266.740, 222.070],
  ["M9", 14.740, 260.470], ["M9", 14.740, 266.470], ["M9", 14.740, 272.470],
  ["M9", 65.140, 260.470], ["M9", 65.140, 266.470], ["M9", 65.140, 272.470],
  ["M9", 115.540, 260.470], ["M9", 115.540, 266.470], ["M9", 115.540, 272.470],
  ["M9", 165.940, 260.470], ["M9", 165.940, 266.470], ["M9", 165.940, 272.470],
  ["M9", 216.340, 260.470], ["M9", 216.340, 266.470], ["M9", 216.340, 272.470],
  ["M9", 266.740, 260.470], ["M9", 266.740, 266.470], ["M9", 266.740, 272.470],
  ["M9", 14.740, 310.870], ["M9", 14.740, 316.870], ["M9", 14.740, 322.870],
  ["M9", 65.140, 310.870], ["M9", 65.140, 316.870], ["M9", 65.140, 322.870],
  ["M9", 115.540, 310.870], ["M9", 115.540, 316.870], ["M9", 115.540, 322.870],
  ["M9", 165.940, 310.870], ["M9", 165.940, 316.870], ["M9", 165.940, 322.870],
  ["M9", 216.340, 310.870], ["M9", 216.340, 316.870], ["M9", 216.340, 322.870],
  ["M9", 266.740, 310.870], ["M9", 266.740, 316.870], ["M9", 266.740, 322.870],
  ["M9", 14.740, 361.270], ["M9", 14.740, 367.270], ["M9", 14.740, 373.270],
  ["M9", 65.140, 361.270], ["M9", 65.140, 367.270], ["M9", 65.140, 373.270],
  ["M9", 115.540, 361.270], ["M9", 115.540, 367.270], ["M9", 115.540, 373.270],
  ["M9", 165.940, 361.270], ["M9", 165.940, 367.270], ["M9", 165.940, 373.270],
  ["M9", 216.340, 361.270], ["M9", 216.340, 367.270], ["M9", 216.340, 373.270],
  ["M9", 266.740, 361.270], ["M9", 266.740, 367.270], ["M9", 266.740, 373.270],
  ["M9", 14.740, 411.670], ["M9", 14.740, 417.670], ["M9", 14.740, 423.670],
  ["M9", 65.140, 411.670], ["M9", 65.140, 417.670], ["M9", 65.140, 423.670],
  ["M9", 115.540, 411.670], ["M9", 115.540, 417.670], ["M9", 115.540, 423.670],
  ["M9", 165.940, 411.670], ["M9", 165.940, 417.670], ["M9", 165.940, 423.670],
  ["M9", 216.340, 411.670], ["M9", 216.340, 417.670], ["M9", 216.340, 423.670],
  ["M9", 266.740, 411.670], ["M9", 266.740, 417.670], ["M9", 266.740, 423.670],
  ["M9", 14.740, 462.070], ["M9", 14.740, 468.070], ["M9", 14.740, 474.070],
  ["M9", 65.140, 462.070], ["M9", 65.140, 468.070], ["M9", 65.140, 474.070],
  ["M9", 115.540, 462.070], ["M9", 115.540, 468.070], ["M9", 115.540, 474.070],
  ["M9", 165.940, 462.070], ["M9", 165.940, 468.070], ["M9", 165.940, 474.070],
  ["M9", 216.340, 462.070], ["M9", 216.340, 468.070], ["M9", 216.340, 474.070],
  ["M9", 266.740, 462.070], ["M9", 266.740, 468.070], ["M9", 266.740, 474.070],
  ["M9", 14.740, 512.470], ["M9", 14.740, 518.470], ["M9", 14.740, 524.470],
  ["M9", 65.140, 512.470], ["M9", 65.140, 518.470], ["M9", 65.140, 524.470],
  ["M9", 115.540, 512.470], ["M9", 115.540, 518.470], ["M9", 115.540, 524.470],
  ["M9", 165.940, 512.470], ["M9", 165.940, 518.470], ["M9", 165.940, 524.470],
  ["M9", 216.340, 512.470], ["M9", 216.340, 518.470], ["M9", 216.340, 524.470],
  ["M9", 266.740, 512.470], ["M9", 266.740, 518.470], ["M9", 266.740, 524.470],
  ["M9", 14.740, 562.870], ["M9", 14.740, 568.870], ["M9", 14.740, 574.870],
  ["M9", 65.140, 562.870], ["M9", 65.140, 568.870], ["M9", 65.140, 574.870],
  ["M9", 115.540, 562.870], ["M9", 115.540, 568.870], ["M9", 115.540, 574.870],
  ["M9", 165.940, 562.870], ["M9", 165.940, 568.870], ["M9", 165.940, 574.870],
  ["M9", 216.340, 562.870], ["M9", 216.340, 568.870], ["M9", 216.340, 574.870],
  ["M9", 266.740, 562.870], ["M9", 266.740, 568.870], ["M9", 266.740, 574.870],
  ["M9", 14.740, 613.270], ["M9", 14.740, 619.270], ["M9", 14.740, 625.270],
  ["M9", 65.140, 613.270], ["M9", 65.140, 619.270], ["M9", 65.140, 625.270],
  ["M9", 115.540, 613.270], ["M9", 115.540, 619.270], ["M9", 115.540, 625.270],
  ["M9", 165.940, 613.270], ["M9", 165.940, 619.270], ["M9", 165.940, 625.270],
  ["M9", 216.340, 613.270], ["M9", 216.340, 619.270], ["M9", 216.340, 625.270],
  ["M9", 266.740, 613.270], ["M9", 266.740, 619.270], ["M9", 266.740, 625.270],
  ["M9", 14.740, 663.670], ["M9", 14.740, 669.670], ["M9", 14.740, 675.670],
  ["M9", 65.140, 663.670], ["M9", 65.140, 669.670], ["M9", 65.140, 675.670],
  ["M9", 115.540, 663.670], ["M9", 115.540, 669.670], ["M9", 115.540, 675.670],
  ["M9", 165.940, 663.670], ["M9", 165.940, 669.670], ["M9", 165.940, 675.670],
  ["M9", 216.340, 663.670], ["M9", 216.340, 669.670], ["M9", 216.340, 675.670],
  ["M9", 266.740, 663.670], ["M9", 266.740, 669.670], ["M9", 266.740, 675.670],
  ["M9", 14.740, 714.070], ["M9", 14.740, 720.070], ["M9", 14.740, 726.070],
  ["M9", 65.140, 714.070], ["M9", 65.140, 720.070], ["M9", 65.140, 726.070],
  ["M9", 115.540, 714.070], ["M9", 115.540, 720.070], ["M9", 115.540, 726.070],
  ["M9", 165.940, 714.070], ["M9", 165.940, 720.070], ["M9", 165.940, 726.070],
  ["M9", 216.340, 714.070], ["M9", 216.340, 720.070], ["M9", 216.340, 726.070],
  ["M9", 266.740, 714.070], ["M9", 266.740, 720.070], ["M9", 266.740, 726.070],
  ["M9", 14.740, 764.470], ["M9", 14.740, 770.470], ["M9", 14.740, 776.470],
  ["M9", 65.140, 764.470], ["M9", 65.140, 770.470], ["M9", 65.140, 776.470],
  ["M9", 115.540, 764.470], ["M9", 115.540, 770.470], ["M9", 115.540, 776.470],
  ["M9", 165.940, 764.470], ["M9", 165.940, 770.470], ["M9", 165.940, 776.470],
  ["M9", 216.340, 764.470], ["M9", 216.340, 770.470], ["M9", 216.340, 776.470],
  ["M9", 266.740, 764.470], ["M9", 266.740, 770.470], ["M9", 266.740, 776.470],
  ["M9", 14.740, 814.870], ["M9", 14.740, 820.870], ["M9", 14.740, 826.870],
  ["M9", 65.140, 814.870], ["M9", 65.140, 820.870], ["M9", 65.140, 826.870],
  ["M9", 115.540, 814.870], ["M9", 115.540, 820.870], ["M9", 115.540, 826.870],
  ["M9", 165.940, 814.870], ["M9", 165.940, 820.870], ["M9", 165.940, 826.870],
  ["M9", 216.340, 814.870], ["M9", 216.340, 820.870], ["M9", 216.340, 826.870],
  ["M9", 266.740, 814.870], ["M9", 266.740, 820.870], ["M9", 266.740, 826.870],
]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
modes  = ["func"]
reason = "asynchronous resets, each through its own reset synchronizer"

# APB access to the clk_core registers: a four-phase request and
# acknowledge, each through a two-stage synchronizer, with the access
# and its result held on the far side for the whole handshake.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.access_request", "u_core_regs.access_acknowledge"]
reason = "request and acknowledge of the APB access handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.access_write", "u_apb_slave.access_wdata", "u_apb_slave.access_address"]
to     = ["u_core_regs.write_q", "u_core_regs.wdata_q", "u_core_regs.address_q"]
reason = "held by the APB side from the request until the acknowledge falls; loaded at the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.access_error", "u_core_regs.access_rdata"]
to     = ["u_apb_slave.pslverr_q", "u_apb_slave.prdata_q"]
reason = "held by the clk_core side while the acknowledge is high; loaded at the synchronized acknowledge"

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
