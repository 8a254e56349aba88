.. ======================================================================
.. r16_crossing_skew_and_release.rst  crossing skew, revision B top, release
.. ======================================================================

=====================================================================
R37 and on: crossing paths, revision B's top, hand-off and release
=====================================================================

1. Crossing pairs of R35
========================

``make flat-timing`` now lists every register pair across a partition pin
with its skew and slack (``build/flat/reports/*_crossing_pairs_*.rpt``,
commit 66b39a8). On R35 with eight copies of R30 it gave:

=========================  =====  ================  ================  ============
Direction, corner          Pairs  Skew min..max     Skew median       Worst slack
=========================  =====  ================  ================  ============
top to partition, SS       776    -82.0 .. +28.1    -35.5             -18.2 setup
partition to top, SS       2,937  -25.5 .. +76.6    +38.6             +255.6 setup
top to partition, FF       776    -32.7 .. +39.2    +0.6              +9.1 hold
partition to top, FF       2,937  -44.3 .. +28.5    -3.2              -8.5 hold
=========================  =====  ================  ================  ============

Skew is the capture register's clock arrival less the launch register's
(midpoint of early and late). At SS the top's registers on partition
paths are clocked about 35 ps after the partitions' port registers. At
FF the two are level, because the top's tree to its registers (13
BUFx12 over up to 850 um of trunk) and its branch to a partition pin
plus the partition's own tree scale differently between the corners.
The clock reached the partitions' pins between 373 and 418 ps at SS
(the ECO's log, late arrival), carriers 2 and 3 earliest.

The failing paths are the descriptor data and ``desc_valid`` into
partition 7 (setup, over two BUFx2 and a BUFx3 on the west column and
eight hold buffers inside the partition) and ``stat_compile_cycles`` out
of partition 2 into ``compile_max`` and ``compile_last`` (hold). The
view-based top reads the same setup path 48 ps better than flat timing
(+36.7 against -18.2 ps at SS), because the Liberty view's arcs carry no
derate and start from the partition pin at the view's own input slew.

2. Fix: a delay on each partition's clock pin
=============================================

One delay per partition pin shifts that partition's registers against
the top's, which moves its crossing paths into the partition and out of
it in opposite directions and leaves every path inside a level alone.
For each carrier the count of BUFx2 stages (21 ps at SS, 13 ps at FF
taken) that gave the best worst slack over both directions and corners
in the reports above is:

=======  ======  =====================  ==============================
Carrier  Stages  Worst slack expected   Worst skew expected (SS or FF)
=======  ======  =====================  ==============================
0        1       +26.0                  46.2
1        1       +21.1                  43.6
2        2       +17.5                  39.7
3        2       +30.3                  40.2
4        0       +9.1                   41.3
5        0       +16.9                  55.7
6        1       +13.9                  45.5
7        1       +2.8                   48.5
=======  ======  =====================  ==============================

No single shift brings a partition within 30 ps at both corners, because
the skew's centre moves by about 40 ps between SS and FF and each
partition's pairs spread over about 60 ps at one corner. The stages go in
by the top's ECO hook (``flow/reoc_top/eco_clock_pins.tcl``), at the
input of each partition pin's tap driver in the trunk column, ahead of
the ECO's hold repair, which then covers the shift paths into the
partitions.

3. Top R37: the ECO with the pin delays
=======================================

R37 (``make handoff-top REOC_VIEWS=build/reoc_part/handoff``, commit
66b39a8) ran the top again from its routed database (``route.odb`` of
R32) through the ECO, the touch-up, the final stage and the hand-off.
The ECO's hook put in the six slew repeaters of R35 and eight delay
stages, which moved the partitions' clock pins as follows (late arrival
at SS, the ECO's own extraction, new nets unannotated):

=======  ======  ================  ================
Carrier  Stages  Before (ps)       After (ps)
=======  ======  ================  ================
0        1       382.7             402.4
1        1       387.9             407.7
2        2       379.6             417.7
3        2       372.7             410.8
4        0       418.3             418.3
5        0       418.4             418.4
6        1       399.3             419.0
7        1       398.5             418.2
=======  ======  ================  ================

repair_design inserted 54 buffers in 56 nets and repair_timing 297 hold
buffers (366 cells new or resized, R32 353). The router took the wires
off all 22,075 signal nets and routed them again in 71 minutes on 8
threads: 4,569 / 536 / 322 / 4 / 0 markers. The ECO read setup +7.0 ps
at SS and hold -0.9 ps at FF after it; the touch-up's setup phase took
12 paths under 30 ps to +30.8 ps with 5 swaps, and its hold phases
took hold to +3.8 ps with 4 swaps of clock buffers to the regular
flavour. The routed top read setup +30.8 ps at SS and hold +2.8 ps at
FF, 0 markers, 20,173 cells.

Flat timing of R37 with eight copies of R30 (``make flat-timing``):

=================================  ===============  ===============
Figure                             R35              R37
=================================  ===============  ===============
setup across the pins at SS        -18.2 ps (3)     -11.9 ps (1)
hold across the pins at FF         -8.5 ps (9)      +6.0 ps
hold on top paths at FF            -0.6 ps (6)      +3.8 ps
worst crossing pair, SS            82.0 ps          54.6 ps
worst crossing pair, FF            44.3 ps          47.5 ps
partitions' earliest register, SS  491.7 to 528.1   520.6 to 537.3
=================================  ===============  ===============

Hold across the pins and the partitions' spread came out as expected.
The one setup miss is ``desc_valid`` into partition 7, whose capture
clock moved 17.8 ps later as planned, but whose data arrived 22 ps
later than in R35: R35's touch-up had swapped the two BUFx3 repeaters
``place4269`` and ``place4270`` to the fast flavour because its reroute
had left the path at +1.2 ps in the top's own timing, and R37's reroute
left it above the 30 ps target there, so they stayed in the low flavour.
The top's own timing reads such paths 48 ps better than flat timing
(section 1).

4. Change ECO R38: kept wires
=============================

With the router's own incremental mode, the wires of untouched nets
left markers that no iteration cleared (R29, R31 and R33), so R34 and
R36 routed the whole partition again and changed the wire of 15,313 of
its 29,826 routed nets. R38 (``make revb-eco``, commit 98f0fdc,
``REVB_ECO_WIRES=special``) holds every routed net that the ECO did not
change as special wires, which the router treats as fixed, routes the
changed nets, and then gives each held net its own wire and guides back
(``eco/keep_wires.tcl``). Each wire's encoding is checksummed before and
after, and the stage fails if one differs.

Three things had to be handled, each seen in a trial run on R30 outside
the flow. A held wire on M1 or M2 over a new cell shorted the new nets
at their pins, and the router then repeated 2 markers for 60
iterations, so the nets whose held M1 or M2 shapes lie over a new cell
are routed again with the changed ones (9 nets, one of them the clock
leaf ``clknet_leaf_11_clk_core_regs``). The router's write-back stopped
with SIGSEGV in ``dbITerm::setAccessPoint``, because the base's
instances carry access-point indices from its own routing, so every
access point is cleared first. The supplies were taken for unrouted
changed nets, so they are skipped.

================================  ===================  ===================
Figure                            R36 (every wire)     R38 (kept wires)
================================  ===================  ===================
router markers by iteration       12,493 ... 2 / 0     135 / 0
detailed route time               67 min               8.7 min
nets with a different wire        15,313 of 29,826     18 of 29,826
cells added, moved or resized     156 (limit 200)      156 (limit 200)
flops added                       1 (limit 4)          1 (limit 4)
equiv and rtl (sign-off command)  PASS                 PASS
setup at SS, hold at FF (flow)    +81.3, +4.7 ps       +86.5, +4.3 ps
================================  ===================  ===================

The 18 nets are the 9 routed again and 9 whose pins the ECO changed.
The flow's timing summary of R38 equals the base R30's at SS, because
no other wire moved. ``check_antennas`` and the router's own count
were the only checks of the wires before the sign-off run below.

5. Top R37b: the touch-up's margin on paths into the partitions
===============================================================

The touch-up's setup phase now holds paths that end on a partition pin
to its 30 ps target plus 50 ps (``TOUCHUP_SETUP_PIN_MARGIN``, commit
98f0fdc), for the 48 ps by which the view reads such paths better than
flat timing. R37b ran the touch-up again on R37's ECO database, then the
final stage and the hand-off. The setup phase found 17 paths short
(294.6 ps in all) and cleared them with 19 swaps to the fast flavour,
among them the three BUFx3 repeaters on ``desc_valid`` into partition 7,
the launching register ``u_desc_dist.first_e1`` and six BUFx2 and INVx4
on the descriptor data. The hold phases read the same +3.8 ps at FF as
R37, no cell moved and no wire changed. The routed top: setup +30.8 ps
at SS, hold +2.8 ps at FF, 20,173 cells, SLVT 0.4% of its cells.

``make flat-timing`` on R37b with eight copies of R30 (excerpt
``r37b_flat_timing.txt``):

=================================  ===============  ===============  ===============
Figure                             R35              R37              R37b
=================================  ===============  ===============  ===============
setup inside, SS                   +87.3            +87.3            +87.3
setup across the pins, SS          -18.2 (3)        -11.9 (1)        +25.4
setup on top paths, SS             +30.1            +30.8            +30.8
hold inside, FF                    +4.3             +4.3             +4.3
hold across the pins, FF           -8.5 (9)         +6.0             +6.0
hold on top paths, FF              -0.6 (6)         +3.8             +3.8
worst crossing pair, SS            82.0             54.6             54.6
worst crossing pair, FF            44.3             47.5             47.5
=================================  ===============  ===============  ===============

Figures in ps, with failing endpoints in parentheses. Flat setup and
hold now pass in every class. The crossing skew still fails. Taken per
partition, the offsets of its pairs (partition register less top
register) spread over 46 to 82 ps at SS and 43 to 51 ps at FF, and their
centre lies 4 to 16 ps before the top's registers at SS but 12 to 22 ps
after them at FF. A delay on a partition's clock pin shifts both corners
the same way, so it cannot bring every pair within 30 ps. The spread
comes from the partition's port registers (42.7 ps at SS by ``make
measure-clock``) and from the top's registers on partition paths
(579.8 to 631.6 ps at SS); closing it needs the port registers of both
levels balanced to a common arrival at both corners, which neither tree
is built for.

6. The top's ECO with kept wires (trial)
========================================

The top's routed ECO still routes every signal net again. As a trial
outside the flow, a copy of ``flow/lib/eco_repair.tcl`` ran R37's ECO
(the same 366 new or resized cells) and then, in place of the whole
reroute, took the wires off only the 2,730 nets that the ECO changed or
that lie beside a new or moved cell, and routed them with every other
net held as special wires (``eco/keep_wires.tcl``). The committed
script stopped at once on the top: its wires carry the decoder's
SHORT opcode, which the partition's do not, so the trial used a copy
that reads SHORT like a junction and draws nothing for a virtual wire.

================================  ===================  ===================
Figure                            R37 (every wire)     trial (kept wires)
================================  ===================  ===================
nets routed                       22,075               2,944
nets with their own wire kept     0                    19,130
markers by iteration              4,569 / 536 / 322    4,188 / 773 / 539 /
                                  / 4 / 0              19 / 3 / 3 / 0
detailed route time               71 min, 8 threads    55 min, 4 threads
setup at SS after the ECO         +7.0 ps              -6.6 ps
hold at FF after the ECO          -0.9 ps              -7.2 ps
================================  ===================  ===================

The 214 nets beyond the 2,730 are held nets with M1 or M2 shapes over a
cell that the script took for new, because every one of its signal pins
is on a net being routed. With the new cells' nets and their
neighbours rerouted on their own, setup and hold after the ECO came out
7 and 6 ps worse than with the whole reroute, and the touch-up would
have had to mend both. The trial was not carried to the touch-up,
fill and sign-off, and the flow keeps the whole reroute. Its logs are
not committed.

7. Sign-off runs and own checks of the release
==============================================

Each level's whole sign-off run, with ``--record`` (excerpts
``r37b_reoc_top_signoff.txt``, ``r38_reoc_part_revb_signoff.txt`` and
``r38_reoc_top_revb_signoff.txt``):

==================  =========  ============  =========  =========  ===============  =================
Level               Revision   Run           Setup SS   Hold FF    IR, worst rail   Verdict
==================  =========  ============  =========  =========  ===============  =================
``reoc_part``       A          R30           +86.5 ps   +4.3 ps    0.54%            SIGNOFF PASS
``reoc_top``        A          R37b          +30.8 ps   +3.8 ps    1.62%            SIGNOFF PASS
``reoc_part``       B          R38           +86.5 ps   +4.3 ps    0.53%            SIGNOFF PASS
``reoc_top``        B          R37b, R38     +30.8 ps   +3.8 ps    1.61%            SIGNOFF PASS
==================  =========  ============  =========  =========  ===============  =================

R30's run is the one of the previous record. The top's DRC took 6,876 s
of its run. Revision B's top was first run on R35 (excerpt
``r35_reoc_top_revb_signoff.txt``): every group passed but ``frozen``,
which refused a start that is the layout under check, so the revision
B top's frozen start is now the base top's database written as DEF.

The own checks of the release:

==========================================  ==========================================  =========
Check                                       Result                                      Run
==========================================  ==========================================  =========
scan shift, routed partition, revision B    4 chains, 7,606 flops, PASS                 R38
scan shift, routed top with partitions      34 chains, 64,449 flops, PASS               R37b, R30
four-state reset, routed top netlist        no unknown control output, PASS             R37b, R30
request latency, revision A and B           8 cycles against 9, PASS                    R37b, R38
utilization, SLVT share, channels           52.45%, 2.99%, 11.88 um, PASS               R30, R37b
partition clock insertion                   248.6 ps against 250, PASS                  R30
partition port-register skew                42.7 ps against 30, FAIL (listed)           R30
flat timing, revision A                     setup +25.4, hold +6.0 ps across the pins   R37b, R30
flat timing, revision B                     setup +28.4, hold +2.9 ps across the pins   R37b, R38
crossing skew, revision A and B             54.6 and 51.3 ps against 30, FAIL (listed)  R37b
==========================================  ==========================================  =========

``make handoff`` collected the views of both revisions into
``build/handoff`` after these runs, and accepted each sign-off run only
because no build file that it read had changed since. ``make signoff``
was not run as one command: the runs above were made target by target,
and the scan shift and four-state checks of the top were run from their
scripts, after ``make scan-top`` without the partition's hand-off views
had started to build the top again from synthesis on the placed
partition's views. That run was stopped in global placement and the
stages it had rewritten were restored from a copy of the build folder;
``scripts/signoff.sh`` now passes the views to both steps.
