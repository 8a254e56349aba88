.. ======================================================================
.. r03_top_place.rst  first placements of reoc_top
.. ======================================================================

==============================
R3, R4: top placement
==============================

1. Runs
=======

``make place-top`` placed the top with eight instances of the placed
partition's abstract (LEF and a Liberty view for each corner written in a
session of its own), stacked north to south, all R0, with 11.88 um
channels, a 20.2 um west column and a 12.1 um east column. The die is
282.96 x 847.8 um. Timing uses the partition views, which carry no clock
tree, so the figures are estimates.

2. R3: scan_en timed in one cycle
=================================

The first placement missed setup by 273 ps, then 380 ps after resizing.
Every failing path started at the ``scan_en`` port, which the flow's SDC
left free so that shift paths through the clock gates are timed::

    Startpoint: scan_en (input port clocked by clk_core)
    ...
        47   61.0  128.3   96.4  484.5 v place5462/Y (BUFx5_ASAP7_75t_L)
                   142.5   23.4  507.9 v u_apb_slave.prdata_q[4]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)

``scan_en`` fans out to every scan flop of the top and of the eight
partitions, over 850 um. It changes only between shift and capture, and the
test program holds it for one 10 ns shift period before a capture edge.

3. Fix
======

The flow's own SDC (``*.flow.sdc``) gives paths from ``scan_en`` ten cycles
for setup, with the hold check kept on the launch edge. The sign-off modes
hold ``scan_en`` by case analysis instead (low in ``func``, high in
``shift``), so the exception is not in any sign-off SDC.

4. R4: after the fix
====================

=========================  ==========  ==========
Figure                     R3          R4
=========================  ==========  ==========
Setup WNS at SS (ps)       -379.8      +35.0
Setup TNS at SS (ps)       -128,544    0
Hold WNS at FF (ps)        +2.1        +0.1
Standard cells             14,415      14,580
=========================  ==========  ==========

The worst R4 path is ``desc_ready`` against its 520 ps output budget.
