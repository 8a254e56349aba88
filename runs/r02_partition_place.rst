.. ======================================================================
.. r02_partition_place.rst  first placement of reoc_part
.. ======================================================================

==============================
R2: partition placement
==============================

1. Run
======

``make place-part`` at commit 7ee27cc with ``NUM_CORES`` = 4: floorplan
with the macros, pins and power grid placed by the project's scripts,
taps, the swap to SDFH scan flops, timing-driven global placement, the
stitch of four chains by location, resizing and detailed placement. Timing
is the flow's own, at SS for setup and FF for hold, with 5% OCV, 10% on the
typical-only SRAM views, 28 ps of setup uncertainty and ideal clocks.

2. Results
==========

The report gives these figures (``reports/place/summary.txt``).

::

    setup WNS at SS (ps)     159.0
    setup TNS at SS (ps)     0.0
    hold WNS at FF (ps)      -12.1
    standard cells           24579
    scan flops               7605
    SLVT share (%)           0.0
    utilization (%)          50.01

The floorplan and scan check passed every rule::

    ok   orientation: fakeram_256x128 west to east: MY R0 MY R0
    ok   channels: 6 pin edges checked for rows of 14.0 um
    ok   keepout: no M5 strap or upper supply via within 3.0 um of a pin edge
    ok   chains: chains of clk_core {1901 1901 1901 1902} flops, 7605 scan flops

3. Diagnosis
============

The worst setup path is the sequencer's bit-serial remainder step, from
``u_sequencer.dividend[16]`` to ``gen_pattern[1].remainder[7]``, 14 cells
and 159 ps of slack, so the RTL needs no change for timing at this stage.
The hold misses are the SRAMs' 50 ps hold on address and enable pins with
ideal clocks, and are left to hold repair after the clock tree. A global
route of this placement showed no overflow. The readout region east of M3
is sparsely used, because the mask buffer's 1,728 flops settle toward the
lanes, which pull them west.

4. Not checked
==============

No clock tree, routing, extraction or sign-off timing was run, so every
slack here is a placement estimate, and SRAM slacks rest on a typical-only
view.
