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

Sign-off of R30 (``signoff run signoff/reoc_part.toml --out
build/signoff/reoc_part -j 6``, 48 minutes beside the change-order ECO and
the top's first stages, excerpt ``runs/excerpts/r30_reoc_part_signoff.txt``)
gives **SIGNOFF PASS** on ``reoc_part`` with 29 groups passing, ``record``
among them: every recorded figure lies within 2% of R27's in
``runs/signoff.csv``. ``make measure-clock`` on R30: insertion 248.6 ps to
the latest sink at SS (limit 250, passes), port registers 205.8 to 248.6 ps
(42.7 ps over 269 registers against 30, fails, as on R27);
``measure-utilization`` 52.45% passes; ``measure-slvt`` and its fault case
fail because the top's routed database does not exist yet; the fault cases
of utilization and clock fail as they should.

2. Change-order ECO on R30, R31
===============================

``make revb-eco ECO_CORES=6`` on the R30 partition (commit 95838f3), with
two changes to the script since R29: the routing runs in one procedure with
its DRT-1231 retries, and up to three rounds follow that take the wires off
every signal net that a router marker names and route them again.

The logic part repeated R29's: a window compare of 28 cells, the in-window
flag ``req_pdsch_e2`` on the existing clock leaf ``port_clock_net_6293``
(driver 1.6 um away) and in the chain after ``net4498``, both
``req_rm_sel_e2`` bits gated, 8 hold buffers (hold before routing +33.8,
+25.6 and +31.1 ps at FF on the new endpoints), setup before routing
+156.2 ps or more, the four chains kept in order and polarity, 59 nets
changed. The router stopped once on ``u_union.wr_data[0]$_DFF_P_/SE``
(DRT-1231, a pin of a flop that the ECO did not touch, about 90 um from the new
flop) and its retry routed that pin's net (``net2663``, 57 pins) again.
Detailed routing then ended with 37 markers, as in R29:

- 13 M1 and M2 spacing markers between VSS rails and the clock roots
  (``clknet_0_clk_core``, ``clknet_0_clk_core_regs``), at places far from
  the new cells, for example (59.5, 52.1) and (124.0, 48.1) um;
- 24 shorts and end-of-line markers beside the new cells: around the new
  flop at (40, 48) um (one wire across the flop's own pin), and at the west
  pins where the window compare meets ``req_symbol[2]`` and ``[3]``.

Marker round 1 took the wires off the 26 nets that the markers name, the
clock port, both clock roots and ``clk_core_regs`` among them, and the
router came back to the same 37 markers on the same nets. The router is
deterministic at a fixed thread count, so rounds 2 and 3 would have
repeated it; the run was stopped in round 2, and the rounds are to be
replaced by a wider rip-up (every net with a wire in a window around each
marker) and padding around the new cells. The count, equivalence and
revision B's sign-off did not run on R31.

3. Top on the R30 views, R32
============================

``make handoff-top REOC_VIEWS=build/reoc_part/handoff`` started at 15:10
on the R30 hand-off, at commit 7abff56 (top ECO slew margin 20%). Synthesis
to the clock tree took 17 minutes, global routing 15 minutes with no
overflow on any layer (5.8% of the resources used), and detailed routing
74 minutes, to 0 markers (4,453 / 582 / 297 / 6 / 0). On the stage's own
extraction, before the ECO (``5_4_eco.log``, flow constraints, both
corners loaded): setup +10.7 ps at SS, hold -10.0 ps at FF (TNS -390.3
ps). The ECO inserted or resized 353 cells and took the wires off all
22,062 signal nets; its whole reroute was still running when this record
was written, so R32 has no ECO result, touch-up, final stage or sign-off
run yet.

The layout picture ``runs/img/reoc_part_routed.png`` is now R30's, drawn
by the partition half of ``make routed-images``, whose LEF list now holds
the regular flavour for the touch-up's cells.
