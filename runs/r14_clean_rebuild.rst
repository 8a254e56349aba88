.. ======================================================================
.. r14_clean_rebuild.rst  partition rebuilt from a clean build folder
.. ======================================================================

==============================================================
R30 and R31: the partition rebuilt clean, and the change order
==============================================================

1. Why the partition was built again
====================================

The build folder of runs R27 to R29 was lost with the machine that held it,
and the top of R28 had not reached its final stage. The partition was
therefore built again from an empty build folder, at commit 35d2378, with
``make views-route-part`` (run R30). Its inputs are those of R27: the flow
of the partition's stages has not changed since commit a0faf65, and the
change-order fill list of 35d2378 is read only by the change-order ECO.

The run repeats R18, R22 and R27 exactly, stage by stage, at the same
thread counts (four cores to the clock tree, eight for routing):

======================================  ===========================  ==========================
Stage (log)                             Earlier run                  R30
======================================  ===========================  ==========================
detailed route, markers by iteration    12,560 / 1,800 / 1,189 / 46  the same
                                        / 8 / 8 / 0 (R18)
detailed route time                     66 min (R14)                 64 min
ECO, before repair (``5_4_eco.log``)    setup +86.1 ps SS, hold      the same
                                        +0.9 ps FF (R18)
ECO after routing (``5_4_eco.log``)     setup +86.5 ps SS, hold      the same; 164 new or resized
                                        -0.2 ps FF (R22)             cells, 19 clock buffers ahead
                                                                     of early port registers
touch-up swaps (``touchup_swaps.txt``)  ten cells to R (R27)         the same ten cells
======================================  ===========================  ==========================

The routed partition's summary (``build/reoc_part/reports/route``, the
flow's constraints on the stage's own extraction) equals R27's:

========================  ==========  ==========
Figure                    SS          FF
========================  ==========  ==========
setup WNS (ps)            +86.5       +326.2
hold WNS (ps)             +16.9       +4.3
clock arrival min (ps)    169.8       123.7
clock arrival mean (ps)   230.3       176.6
clock arrival max (ps)    270.3       207.4
port arrival spread (ps)  47.8        40.4
route markers             0           0
========================  ==========  ==========

29,130 standard cells, 5,151.9 um2 of cell area, 52.45% utilization, 3.2%
SLVT. From synthesis, the end of detailed routing came after 95 minutes
(64 of them in the detailed router), the ECO stage with its whole reroute
took 68 minutes, and the touch-up, final stage and hand-off views 19
minutes: 3 hours 2 minutes in all (12:08 to 15:10, with CI running beside
it for its first 22 minutes).
