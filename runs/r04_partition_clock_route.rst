.. ======================================================================
.. r04_partition_clock_route.rst  first clock tree and global route
.. ======================================================================

========================================
R5, R6: partition clock tree and routing
========================================

1. Runs
=======

``make cts-part`` and ``make global-route-part`` on the R2 placement, with
``ROUTE_CORES`` = 8. The SRAM clock pins are taken off the clock net before
the tree is built and hung on the register tree after it, clock wires are
estimated at the M5 resistance, and timing is repaired after the tree with
the flow SDC read again (``::clock_tree_built`` set), so port budgets count
from the tree's mean arrival. Detailed routing was started and had not
finished when this record was written.

2. Tree trials
==============

Each trial below was timed on the placed database with placement
parasitics and no repair. Arrival is the clock latency at the registers at
SS. Hold is at FF with the flow's 12 ps margin.

=====================================  ===============  ======  ===========
Tree                                   Arrival ps       Setup   Hold WNS
                                       min/median/max   WNS ps  ps
=====================================  ===============  ======  ===========
stock, BUFx24                          309 / 364 / 412  +68.9   -91.6
stock with ``-balance_levels``         309 / 364 / 412  +68.9   -93.5
``-no_insertion_delay``                304 / 426 / 493  +98     -122
BUFx4, BUFx8 and BUFx12                315 / 343 / 434  +103    -97.7
BUFx12, leaf clusters of 20 in 40 um   311 / 347 / 402  +69.8   -74.1
as above, balancing buffers removed    312 / 336 / 400  +75.1   -49.9
=====================================  ===============  ======  ===========

The last tree was kept. The tree builder takes the 110 clock gates as
macros and pads the ungated register tree (1,897 sinks, six levels), so
ungated flops arrive 90 to 115 ps after gated ones and hold fails on
scan-in and port paths. Removing the 17 balancing buffers halved the hold
TNS, and about 90 ps of spread remains.

3. Stage results
================

The following table gives the make runs.

=================  ======  ========  ======================  ===========
Stage              Setup   Hold WNS  Hold TNS, endpoints     Overflow
                   WNS ps  ps        at FF
=================  ======  ========  ======================  ===========
R5 clock tree      +97.9   -26.8     -4.5 ns, 331            --
R6 global route    +67.8   -36.3     -3.74 ns, 325           0
=================  ======  ========  ======================  ===========

After the tree the partition has 32,128 cells and 5,289.5 um2 of cell area
(+15.4% over placement), 53.04% utilization and 276 SLVT cells (0.9%).
Hold repair added 6,029 buffers and then stopped at its buffer limit::

    [ERROR RSZ-0060] Max buffer count reached.

Many of the remaining misses got one buffer and no gain, for example
``scan_in[1]`` to ``stat_symbol_index[3]/SI`` at -34 ps with 519 ps of setup
slack. Global routing ends with no overflow after three extra iterations,
18.7% of the capacity used (22.7% on M2) and 300,299 um of wire.

4. Misses and next steps
========================

- Insertion is 312 to 400 ps at SS against 250 ps. The figure includes
  about 50 ps from the ``BUFx2`` driving cell that the SDC puts on
  ``clk_core``. A shallower ungated tree, or clock gates one level higher,
  is the next change.
- Hold misses 331 endpoints at FF, through the same skew. The repair does
  not converge on them, so the skew must be fixed first.
- Utilization is 53.04% against 52%, mostly from hold buffers that the
  skew made necessary.
- Detailed routing, DRC, shorts at the macro pin edges, GDS and views are
  not measured yet.
