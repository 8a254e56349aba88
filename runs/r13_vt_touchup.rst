.. ======================================================================
.. r13_vt_touchup.rst  threshold-voltage touch-up and the rebuilt top
.. ======================================================================

==========================================================
R27 and R28: threshold-voltage touch-up and the rebuilt top
==========================================================

1. Why the touch-up changed
===========================

R22's partition missed hold by 0.2 ps at FF on one endpoint
(``u_mask_buffer.write_data[46]`` into mask macro M3's ``wd_in[46]``), and
R24's top by 6.4 ps on 51 scan links of its register file. R26's touch-up
added one hold buffer with the other wires kept; the router then stopped on
a pin of an untouched register (DRT-1231 on
``u_union.wr_data[0]$_DFF_P_/SE``), its retry rerouted all of ``scan_en``,
and 14 M1 and M2 spacing markers stayed against the power rails and the
clock roots.

The kit's three flavours of a standard cell (R, L and SL) share one layout
and differ only in their threshold-voltage layers: a script that compared
the three asap7sc7p5t LEF libraries cell by cell found every one of the 212
cells equal but for the ``RVTN``/``LVTN``/``SLVTN`` and ``P`` obstruction
layers. A swap to another flavour therefore moves no cell and changes no
wire, and the routed database keeps every wire, patch and via. The stage
``flow/lib/touchup.tcl`` (commit a0faf65) now does only that:

- slew at SS: the driver of a net over the slew limit goes to a faster
  flavour where that lowers the slew;
- hold at FF, one sign-off mode a session: the cells of each path under
  the margin (3 ps) go to a slower flavour, and a swap stays only if it
  lowers the shortfall summed over those paths. The modes run in turn with
  the two clock cells ahead of the launching register among the
  candidates, then in turn again with data cells only;
- a hold report at FF in each mode, and setup at SS in each mode against a
  floor of 20 ps before the database is written.

The R flavour, which synthesis and repair do not use, joins the stages
from the touch-up on at both levels (``LATE_VT`` in the Makefile, the flat
timing libraries, the change-order ECO).

2. What the trials showed
=========================

The stage was tried on R22's ECO database and R24's routed top in a scratch
folder before the run. Each finding changed the script.

================================  ============================================
Trial                             Finding
================================  ============================================
both corners in one session       the top's ``scan_in`` paths read -16.4 ps
                                  at FF, which sign-off passes: the latencies
                                  of the two corners mix (as the flow's own
                                  reports do), so each phase loads one corner
SDC read before the SPEF          shift-mode hold -8.5 ps on 56 paths of the
                                  partition: the SDC's port budgets count from
                                  the mean clock arrival measured when it is
                                  read, so the SPEF goes first
flow SDC for both modes at once   hold -0.2 ps there, but -1.6 ps in the
                                  shift mode on ``scan_in[3]`` into
                                  ``desc_data_e2[4]``: the flow SDC's 25 ps
                                  of extra ``scan_in`` hold hides shift paths,
                                  so the modes run one at a time
leaf buffer and clock gate to L   the partition's func endpoint to +3.9 ps,
(SL and L only)                   and a shift-mode scan path captured on the
                                  same leaf to -1.6 ps
data cells to R                   the partition's endpoint to +4.3 ps with
                                  two cells (an ``INVx1`` and an ``AO21x1`` on
                                  the SRAM input path), and the shift mode to
                                  +3.2 ps with eight hold buffers
top, data cells only              -6.4 ps stays: the scan links run from
                                  ``QN`` straight into ``SI`` between leaves
                                  59 ps apart, so only a clock swap helps
top, with clock cells             +0.05 ps at FF in func and shift with 105
                                  swaps (hold buffers and the launching leaf
                                  buffers to R), setup 45.35 ps at SS
slew, SL driver                   357 to 342 ps, 354 to 351 ps and 340 to
                                  336 ps: the three top nets are wire-bound,
                                  so the top's slew margin rose to 35%
================================  ============================================

One figure is not explained: in the touch-up's own sessions the
partition's shift mode reads -1.6 ps on ``scan_in[3]``, where R22's
sign-off found it passing and only the SRAM endpoint failing. Sign-off
extracts its own parasitics; the touch-up reads the ECO stage's.

3. Partition, R27
=================

The touch-up on R22's ECO database (eco stage unchanged) made ten swaps, all
to R: ``_29272_`` (``INVx1``) and ``_29883_`` (``AO21x1``) on the SRAM
input path, and eight ``BUFx2`` hold buffers on the shift-mode input paths
(``hold3786``, ``hold3793``, ``hold3840``, ``hold3843``, ``hold3844``,
``hold5162``, ``hold5163``, ``hold6331``). The touch-up's own reports
gave hold +4.32 ps (func) and +3.23 ps (shift) at FF, setup 86.53 ps at
SS in func. The flow's routed report (one corner a session, its own
extraction) gave:

=======================  ==========  ==========
Figure                   R22         R27
=======================  ==========  ==========
setup WNS at SS (ps)     86.5        86.5
hold WNS at FF (ps)      -0.2        4.3
route markers            0           0
standard cells           29,130      29,130
cell area (um2)          5,151.9     5,151.9
utilization (%)          52.45       52.45
SLVT share (%)           3.2         3.2
port spread at SS (ps)   47.8        47.8
=======================  ==========  ==========

Sign-off of R27 (``signoff run signoff/reoc_part.toml``, 34 minutes at six
cores, excerpt ``runs/excerpts/r27_reoc_part_signoff.txt``) gives
**SIGNOFF PASS** on ``reoc_part``: 29 groups pass, and frozen, antenna,
rebuilt, levels and faults are not applicable. A first run with
``--record`` (33 minutes) failed only on the two pending rows that no
longer covered a failure (slack and record); the rows were removed and the
run repeated. Sign-off's figures:

=========================  ================  ================
Figure                     R22               R27
=========================  ================  ================
setup slack at SS (ps)     +86.5             +86.5
hold slack at FF (ps)      -0.2              +4.3 (func and shift)
hold slack at TT, SS (ps)  pass              +10.1, +16.9
IR drop VDD / VSS (%)      0.52 / 0.54       0.54 (worst rail)
clock-pin slew at TT (ps)  52.3              52.3
port skew (ps)             --                36.8
DRC, LVS, routing          pass              pass (0 router markers)
placed cells               29,130            29,130
utilization (%)            52.45             52.45
power (mW)                 --                53.1 (41.3 in the SRAMs)
=========================  ================  ================

4. Top, R28
===========

The top was built again from its synthesis on the R27 hand-off views
(``make handoff-top REOC_VIEWS=build/reoc_part/handoff``), since the
views' Liberty and LEF changed with the touch-up's cells.

First attempt, slew margin 35%. R24's three slew misses are wire-bound:
the touch-up's swap of their drivers to SL gave 357 to 342, 354 to 351 and
340 to 336 ps, so placement repair was to aim lower. Global routing then
failed (GRT-0116) with 164 gcells of overflow, all on one net,
``net5762``, between two long-wire repeaters (``wire5763`` in the channel
south of partition 6 at (117.8, 640.4) um, ``wire5762`` in the channel
north of it at (166.8, 736.3) um). Its vertical run crossed partition 6
at x = 125.4 um, where the partition blocks M1 to M6 and an M7 strap
pair leaves no vertical track (capacity 0 in every gcell of the column).
The margin went back to 25%, and the slew misses went to the
routed-database ECO instead (``ECO_TOP = 1``, slew margin 10%).

Second attempt, ECO with the wires of unchanged nets kept. The routed top
came out of detailed routing with 0 markers. The ECO found six pins over
320 ps in the flow's view (worst ``place5319/A`` at 367.9 ps), inserted 14
buffers on 19 nets for slew and 293 hold buffers, and took the wires off
2,059 nets (1,448 of them beside new cells). The detailed router then
reported ``checkConnectivity break, net apb_pwdata[18]`` and a run of
``bp.y() >= ep.y()`` errors on kept wires, and crashed (signal 11). The
top's ECO now routes every signal wire again, as the partition's does
(``ECO_TOP_WIRES = all``).

Third attempt, the ECO routing every signal wire again (``ECO_TOP_WIRES =
all``, 22,017 nets): 0 markers after the detailed route, and in the
flow's view (both corners loaded) setup +6.3 ps at SS and hold +4.2 ps at
FF. ``repair_design`` ran on wire-load models (EST-0027: the extraction
that the ECO reads is not an estimate that it uses), so one net stayed
over the limit: ``place5298/A`` at 333.3 ps at SS, 329.9 ps after the
touch-up moved its driver ``wire4264`` to SL.

The touch-up on the third attempt swapped that one cell (``wire4264``,
BUFx12 from L to SL) and ended with hold +3.44 ps at FF in both modes and
setup +6.30 ps at SS. The run stopped in its final stage when its machine
was shut down, and its build folder was lost with the machine, so R28 has
no final database, no hand-off and no sign-off run. The top was started
again on the R30 partition (run record "R30 and R31").

5. Change-order ECO on R27, R29
===============================

``make revb-eco`` on the R27 partition (commit 5ae85d0) stopped twice.
The router stopped on ``u_union.wr_data[0]$_DFF_P_/SE`` without an access
point (DRT-1231), the pin that stopped R26's touch-up too; the retry routed
``scan_en`` again, and 37 markers stayed after 64 iterations: 11 M1 and M2
spacing markers between the rails and the clock roots
(``clknet_0_clk_core``, ``clknet_0_clk_core_regs``), wires that the ECO did
not touch, as in R26, and the rest between the ECO's new nets and their
neighbours (for example ``req_symbol[3]`` against ``eco_net_pdsch_31``).
Fill then stopped with DPL-0050 (no filler for RVTN): the fill list had no
regular-flavour cell for the gaps beside the touch-up's R cells, and now
has. The count, the equivalence and revision B's sign-off did not run on
R27. R22's run of the same script (R22 base, one DRT-1231 retry) had
ended with 0 markers.
