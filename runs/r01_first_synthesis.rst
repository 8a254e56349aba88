.. ======================================================================
.. r01_first_synthesis.rst  first synthesis of both levels
.. ======================================================================

==============================
R1: first synthesis
==============================

1. Run
======

Both levels were synthesized at commit 7ee27cc with ``make synth-part`` and
``make synth-top``: Yosys through the flow, mapped at SS (``CORNER = WC``)
to LVT cells, with an empty adder map, ``-noabc`` and ``DFFHQx4`` barred
because it has no scan twin. The partition has ``LANES`` = 6.

2. Results
==========

The following table gives the counts from the flow's ``synth_stat.txt``.

=========================  ===========  ==========  ===========================
Figure                     reoc_part    reoc_top    Plan
=========================  ===========  ==========  ===========================
Cells                      25,154       13,958      27,000 and 12,000
Flops                      7,605        3,613       --
Clock gates                110          0           --
Standard-cell area (um2)   3,789.3      --          5,100 (partition estimate)
Macro area (um2)           7,022.4      --          7,022
=========================  ===========  ==========  ===========================

The top's count is its own logic, with the eight partitions as macros.
With both levels, about 215,200 cells are synthesized against the plan's
228,000. Nothing was padded or cut to reach a size.

3. Decisions
============

``LANES`` stays at 6. It is the only value in the accepted range of 6 to 8
that needs two passes and no more, and 7 or 8 would add about 2,500 cells
a lane for no gain in compile time (767, 769 and 771 cycles were measured
for 6, 7 and 8 in private unit runs of the partition). Six lanes leave the
partition 7% under the planned 27,000 cells.

The partition core follows from the specification's formula with the
measured area in place of the estimate:

    core = (3,789.3 x 1.32 + 45 taps + 7,022.4) / 0.52 = 23,210 um2

At 346 rows (93.42 um) the core is 248.5 um wide, so the die is
249.534 x 93.96 um, 2.66:1. The 3:1 of the plan assumed 5,100 um2. A 3:1
die at this height would be about 282 um wide, and the same cells would fill
about 46% of its core on the routed database, against the 52% target. The
utilization target was kept, so the outline is narrower than 3:1.
