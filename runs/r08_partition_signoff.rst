.. ======================================================================
.. r08_partition_signoff.rst  first complete partition sign-off run
.. ======================================================================

=======================================
R10: partition sign-off run
=======================================

1. Run
======

``signoff run signoff/reoc_part.toml`` (signoff 1.6d, ``-j 4``) on the
routed database, GDS and final netlist of run R10, in ``func`` and
``shift`` at SS, TT and FF. It took 79 minutes. The summary lines are in
runs/excerpts/r10_reoc_part_signoff.txt.

Every check that reads the layout ran. The checks marked FAIL in the
summary failed only because ``signoff/pending`` still named them from the
time before routing ("nothing fails under the pending row"); those rows
are removed. The four checks that failed on the design are given below.

===========  ==============================================================
Check        Failing items
===========  ==============================================================
slack        hold at FF -16.5 ps on 11 endpoints, at TT -6.3 ps on 4, all
             shift paths into scan-in pins (SS +9.5 ps); setup +98.3 ps
electrical   slew up to 1,084 ps (limit 320) on 1,347 pins at SS, the
             test-enable pins of the cloned clock gates; 53.4 fF on one
             net (limit 46.1)
clocks       clock-pin slew at TT up to 102 ps (limit 60) on 12 of 7,605
             pins
ir           static drop 1.43% on VDD and 1.48% on VSS (limit 0.8%), worst
             above mask macro M1 at (137.3, 88.0) um
===========  ==============================================================

A fifth, ``sdc``, found the clock driver of the SDC (``BUFx12``) above the
strongest driver that the port rules accept. The sign-off modes now drive
``clk_core`` from a ``BUFx8``, which ``signoff run --only sdc`` passes; the
flow SDC keeps the ``BUFx12`` of the build.

2. Figures
==========

The following table gives the main figures of the run.

======================  ====================  ======================
Figure                  Value                 Note
======================  ====================  ======================
cells                   27,775 placed         25,189 synthesized
cell area               4,920.5 um2           taps and fill excluded
utilization             51.96%
die                     249.534 x 93.96 um    23,446.2 um2
clock latency at SS     186.6 ps              mean over registers
port-register skew      18.3 ps
power at TT             52.8 mW               SRAMs 41.2 mW
router markers          0
DRC                     0                     18,878 markers of stock
                                              classes not judged
mutants                 96.7% and 95%         of 30 and 20
coverage                100% and 100%         lines and branches
======================  ====================  ======================

Equivalence (with ``scan_en`` = 0), LVS as a trace of the metal to the
cells' pins, gate-level simulation of the final netlist, crossings,
structure, antenna, grid and routing passed.

3. Causes and fixes
===================

- The cloned clock gates were added before the tree, after placement had
  buffered the test-enable and enable nets, and no repair of slew and
  capacitance followed. ``clock_leaves.tcl`` now runs ``repair_design``
  after the clones, and the global route repairs design and timing again
  (``SKIP_INCREMENTAL_REPAIR`` = 0). That run (R12) was under way when this
  record was written.
- The 11 hold misses are the shift paths that the hold repair at the tree
  left; the repair at global route takes them in R12.
- Of the 88,604 rail points in ``ir/VDD.voltage.csv``, 130 lie above
  0.8%, all on M1 rails, and nearly all of them in the two mask channels
  (x 120 to 140 um and 170 to 180 um) with a few beside the descriptor
  banks (x 20 um). The channels carry the densest logic, and their M5
  straps keep 3 um clear of the macros' pin edges, which leaves about two
  straps across a 16 um channel to feed its rails. Denser M5 straps in the
  channels, or a narrower keep-out where the router allows it, is the
  grid change to try; it needs a new floorplan.
