.. ======================================================================
.. r09_repair_and_top_route.rst  partition repair run and routed top
.. ======================================================================

=======================================
R12, R13: partition repair, top routed
=======================================

1. R12: partition with repair after cloning
===========================================

``make route-part`` from the tree on, with ``repair_design`` after the
gates are cloned and design and timing repaired again at global route
(commit 94dde7b, the flow of the sign-off record's fixes). The tree step
inserted 94 buffers for slew and 2,043 for hold, and the global route
step 18 and 153 more, with setup +84.6 ps and no overflow. Detailed
routing converged in five iterations (11,514, 1,527, 1,033, 35, 0
markers) in 83 minutes at lowered priority.

Extracted with the flow SDC (runs/excerpts/r12_reoc_part_route_summary.txt):

=======================  ========  ========  ========
Figure                   SS        TT        FF
=======================  ========  ========  ========
setup WNS, ps            +115.0    +299.4    +331.8
hold WNS, ps             +16.5     +11.9     +0.2
router markers           0         0         0
=======================  ========  ========  ========

Eight pins on one enable net of lane 5 stay over the 320 ps slew limit at
SS (up to 339 ps), against 1,347 in R10. The block has 27,799 cells,
5,056.6 um2 and 52.04% utilization. Fill, GDS, views and the sign-off
run of R12 were not run in this session, so the hand-off views and the
sign-off record stay those of R10.

2. R13: top routed
==================

``make route-top`` and ``make final-top`` on the views of the R10
partition (commit 4c4ad8e). The tree is the plan's trunk (``clock.tcl``)
with top registers on partition paths delayed by ``clock_balance.tcl``.
Global routing ended without overflow after 17 extra iterations, with
setup +4.7 ps and hold +5.0 ps at FF. Detailed routing converged in 69
minutes (4,418, 489, 407, 14, 1, 1, 0 markers). The top has 18,195 cells
(about 3,100 of them hold buffers), 3,068.8 um2 of cell area and 79.8%
utilization of its columns and channels.

Extracted (runs/excerpts/r13_reoc_top_route_summary.txt), setup is
-3.7 ps at SS on 8 endpoints and hold -0.7, -18.6 and -40.0 ps at SS, TT
and FF. The clock arrivals, in ps, are given below.

=======  =====================  ==================================
Corner   Partition pins         Top registers on partition paths
         min / mean / max       min / mean / max (3,243 registers)
=======  =====================  ==================================
SS       466 / 483 / 495        575 / 606 / 645
TT       359 / 373 / 383        446 / 470 / 501
FF       296 / 308 / 316        372 / 392 / 418
=======  =====================  ==================================

The tree was balanced on placement estimates. After routing the register
side came out about 36 ps faster and the pins about 14 ps slower, so the
registers lead the pins by 123 ps at SS where the partition's view asks
for 177 ps, and hold fails at the partition pins. ``signoff run --only
timing,clocks,electrical`` on the routed top failed slack and electrical
(139 pins over the slew limit, worst 436 ps) and passed clocks, sdc,
constrained, exceptions, corners and parasitics.

3. Flat timing and own checks
=============================

``make flat-timing`` read the routed top netlist and SPEF of R13 and the
routed partition netlist and SPEF of R10 for each of the eight copies
(every driver annotated), with the top's func SDC, one corner a session
(runs/excerpts/r13_flat_timing.txt).

===================  ===========================  ===========================
Paths                Setup at SS, WNS ps          Hold at FF, WNS ps
                     (violating endpoints)        (violating endpoints)
===================  ===========================  ===========================
inside partitions    +98.4 (0)                    -16.5 (88)
crossing a pin       +41.9 (0)                    -37.2 (133)
top only             -3.7 (8)                     -16.2 (492)
===================  ===========================  ===========================

The registers inside the partitions arrive at 584 to 673 ps at SS and the
top's at 541 to 606 ps. The worst crossing pair is -104.4 ps at SS (-88.0
at FF), from a partition's mask output register to the top's mask stage
register beside it, against the 30 ps target. The hold misses inside the
partitions are the R10 shift paths, which R12 repairs.

``make measure`` on the same databases: SLVT 3.47% of the partition's
cells, 0.01% of the top's and 3.21% of the 240,401 cells of the design;
every channel 11.88 um; request latency 8 register stages from the west
pins to ``mask_valid``, ``mask_word`` and ``mask_count`` of every carrier.

4. Open
=======

- A post-route round on the top: extraction at each corner, repair of
  slew and hold, and incremental routing; then a rebuild on the views of
  the R12 partition.
- The complete sign-off run of the top (DRC, LVS, IR at the bumps,
  gate-level simulation, equivalence) was not run.
- The top's mask stage registers need about 100 ps more delay to meet the
  30 ps crossing target flat across the levels.
- The top's synthesis key and ``TOP_LEFS`` name the partition's placed
  views rather than ``REOC_VIEWS``, so pointing the top at the routed
  views rebuilds its synthesis only when forced.
