.. ======================================================================
.. r06_partition_clock_tree.rst  cloned gates and scan order by leaf
.. ======================================================================

=======================================
R7 to R9: partition tree rebuilt
=======================================

1. Cause
========

The first tree (R5) reached 312 to 400 ps at SS against the 250 ps target,
and hold repair stopped at its buffer limit after 6,029 buffers. A walk of
the clock paths on that database gave three causes:

- The SDC drove ``clk_core`` from a ``BUFx2``, which counted about 65 ps
  into every arrival. The pin is driven by a tap buffer of the top's trunk.
- Each of the 110 RTL clock gates drives up to 256 registers, and the
  builder hung an H-tree of two or three levels below each one, the first
  buffer often with a fanout of two. A gated register sat six or seven
  cells from the pin.
- The scan chains had been stitched by location before the tree existed,
  so neighbours on a chain hung on different leaves. With any skew between
  leaves, every such shift path failed hold, 1,138 of them before repair.

2. Trials
=========

Each trial was built on the R2 placement with placement parasitics and no
timing repair, through ``build/exp_cts`` (not committed). Arrivals are the
latency at the register clock pins at SS. Hold counts endpoints below 0 ps
at FF without margin.

============================================  ===============  =======  ======
Tree                                          Arrival ps       Hold     Failing
                                              min/median/max   WNS ps   SI/D
============================================  ===============  =======  ======
R5 tree, ``BUFx12`` clock driver              249 / 272 / 335  -49.5   --
ICGx4 gates, clusters of 40 in 60 um          244 / 270 / 330  -53.5   --
SLVT buffers and gates                        209 / 231 / 283  -53.4   --
SLVT, ``BUFx24`` root, clusters of 50         198 / 231 / 272  -51.3   --
gated branches rebuilt as one level           185 / 224 / 295  -46.6   --
cloned gates, 24 registers, no gate tree      200 / 220 / 296  -70.7   --
cloned gates within 20 um, gate clusters 6    180 / 222 / 249  -55.4   1,138/41
as above, regs clusters of 24 in 20 um        180 / 222 / 301  -107.7  1,238/365
as above with clusters of 40, scan reordered  180 / 221 / 249  -51.9   191/40
============================================  ===============  =======  ======

The last row was kept. Smaller register clusters loaded the levels above
them and made the ungated registers later, so 40 in 50 um stayed.

3. Run
======

``make cts-part`` and ``make global-route-part`` on a new placement of
commit 1c3071c (R7, placement: setup +133.4 ps, 50.04%, 4,593 um2), with
the scripts of commit 9e3068a. The tree step took 2 minutes::

    clock: 110 clock gates, 631 clones added
    clock: chain 0, 1901 flops on 278 leaves
    [INFO RSZ-0046] Found 1208 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2284 hold buffers.

The own clock script (``make measure-clock`` with placement estimates) and
the utilization script read the tree as follows.

=======================  ======  =========  =========  ==========
Sinks                    Count   Min ps     Median ps  Max ps
=======================  ======  =========  =========  ==========
all sinks                7,611   168.5      199.4      222.6
port registers           273     192.6      204.2      222.6
SRAM clock pins          6       195.8      206.1      217.8
=======================  ======  =========  =========  ==========

Insertion passes at 222.6 ps, port-register spread is 30.0 ps against 30,
and utilization is 51.96%. Global routing (R9) ends with no overflow,
19.4% of the capacity used, setup +62.9 ps at SS and hold -15.8 ps at FF
on 34 shift paths (TNS -183 ps), all at scan-in pins.

4. Open
=======

- The 34 shift paths are left to a hold step on the routed database.
- The port-register spread sits at the 30 ps limit, and the figures above
  rest on estimated parasitics.
- Each clone shares its gate's enable net, so the enables fan out to up to
  eleven gates. Setup repair handled them at this size.
