.. ======================================================================
.. r07_partition_route.rst  partition detailed route and hold ECO
.. ======================================================================

=======================================
R10, R11: partition routed
=======================================

1. Detailed route
=================

``make route-part`` on the R9 global route (commit 9e3068a), eight
threads. The router converged in seven iterations and 65 minutes of
elapsed time (7 hours 13 minutes of CPU time, 15.5 GB peak). Pin access
alone took 5 minutes. The violation count after each iteration is given
below.

=========  ==========  ============
Iteration  Violations  Elapsed min
=========  ==========  ============
0          11,332      19.7
1          1,588       22
2          1,154       12
3          37          7.3
4 to 6     2, 2, 0     under 2
=========  ==========  ============

Most of the first two iterations went to the two mask channels, where
each 16 um channel takes the pin edges of two 256x128 macros and their
address and data registers. The run ends with 255,812 um of signal wire
(M2 45,567, M3 96,806, M4 49,615, M5 23,012, M6 40,808 um) and 334,047
vias, and 56,793 filler and decap cells are placed after it.

Extracted at each corner (``make report-route-part``, the flow SDC, one
corner a session), the routed partition reads as follows. The full
summaries are in runs/excerpts/r10_reoc_part_route_summary.txt.

=======================  ========  ========  ========
Figure                   SS        TT        FF
=======================  ========  ========  ========
setup WNS, ps            +98.3     +295.6    +328.2
hold WNS, ps             +0.9      -6.3      -16.5
hold TNS, ps             0         -17.0     -113.8
clock arrival, ps        168.7 to  136.9 to  121.3 to
                         236.6     199.0     182.1
port-register spread,ps  42.5      41.0      41.4
router markers           0         0         0
=======================  ========  ========  ========

The block has 27,775 standard cells (3.5% SLVT), 5,038.0 um2 of cell area
and 51.96% utilization. The hold misses at FF and TT are shift paths into
scan-in pins. The port-register spread of about 42 ps exceeds the 30 ps
target; the placement estimate had read 30.0 ps.

2. Hold ECO
===========

Hold on the routed database is repaired by a scripted stage
(``flow/reoc_part/eco_hold.tcl``, ``make eco-part``), which starts again
from the saved detailed route each time. It extracts the wires, times the
flow SDC at SS and FF, removes the fillers, inserts hold buffers with
6 ps of margin inside an incremental global route, destroys the wires of
every net whose pins changed or moved, routes again and refills.

The first attempt (R11) destroyed the wires of the 689 nets whose pins
had changed or moved and ran the router on the result::

    eco: before, setup 98.3 ps at SS, hold -16.5 ps at FF, hold TNS -228.7 ps
    [INFO RSZ-0046] Found 143 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 118 hold buffers.
    eco: 689 nets rerouted
    [INFO DRT-0157] Number of guides:     317598
        Completing 80% with 187890 violations.

The router read guides for every net and took the old wires of the
unchanged nets as its first solution. After 20 minutes its first pass
stood at 187,890 markers, against 7,153 at the end of the first pass of a
clean route, so the run was stopped. The stage now removes every signal
wire after the incremental global route and routes the block again on
the guides; until that has converged the stage passes the detailed route
on unchanged (``ECO_HOLD`` = 0), and the hold misses stand in the
sign-off run.

3. A wider channel, not taken
=============================

While the router ran, the floorplan was tried with 20 um mask channels and
a 36 um readout region (the macros then move east by 4 and 8 um) on a copy
of the flow, through global route only. Global routing used the same share
of capacity (19.4%, no overflow) and setup improved from +62.9 to +94.7 ps.
The committed 16 um channels routed clean, so the change was not made. It
stays the first remedy if the change order's patch does not route.
