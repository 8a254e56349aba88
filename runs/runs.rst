.. ======================================================================
.. runs.rst  table of implementation runs
.. ======================================================================

=====================
REOC run table
=====================

1. Runs
=======

Every run that reached a stage is listed below, newest last. Slacks are in
ps at SS (setup) and FF (hold), from the flow's own timing with 5% OCV and
28 ps of setup uncertainty. Overflow and DRC counts stay empty until a run
reaches global and detailed routing. Area is the standard-cell area without
macros. The records named in the last column give the tool's lines, the
diagnosis and the fix.

=====  =======  =========  ==========  ======  ========  =====  ========  ===  ========  ===================
Run    Commit   Level      Stage       WNS     TNS       Hold   Overflow  DRC  Area um2  Record
=====  =======  =========  ==========  ======  ========  =====  ========  ===  ========  ===================
R1     7ee27cc  reoc_part  synthesis   --      --        --     --        --   3,789     r01_first_synthesis
R1     7ee27cc  reoc_top   synthesis   --      --        --     --        --   --        r01_first_synthesis
R2     7ee27cc  reoc_part  placement   +159.0  0         -12.1  0 (1)     --   4,585     r02_partition_place
R3     7ee27cc  reoc_top   placement   -379.8  -128,544  +2.1   --        --   2,722     r03_top_place
R4     7ee27cc  reoc_top   placement   +35.0   0         +0.1   --        --   2,734     r03_top_place
R5     c5260a2  reoc_part  clock tree  +97.9   0         -26.8  --        --   5,290     r04_partition_clock_route
R6     c5260a2  reoc_part  global rte  +67.8   0         -36.3  0         --   5,290     r04_partition_clock_route
R7     1c3071c  reoc_part  placement   +133.4  0         -13.6  --        --   4,593     r06_partition_clock_tree
R8     9e3068a  reoc_part  clock tree  +93.9   0         -8.9   --        --   5,038     r06_partition_clock_tree
R9     9e3068a  reoc_part  global rte  +62.9   0         -15.8  0         --   5,038     r06_partition_clock_tree
R10    9e3068a  reoc_part  detail rte  +98.3   0         -16.5  0         0    5,038     r07_partition_route
R11    9e3068a  reoc_part  hold ECO    --      --        --     --        --   --        r07_partition_route
=====  =======  =========  ==========  ======  ========  =====  ========  ===  ========  ===================

(1) from a global route of the placed database, run as a probe.


2. Stage reached
================

The top has reached placement and the partition global routing, with
detailed routing started. GDS and the complete sign-off run have not been
run yet, so no figure here rests on extracted parasitics. Hold at
placement is reported against ideal clocks and before hold repair.
