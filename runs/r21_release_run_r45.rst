.. ======================================================================
.. r21_release_run_r45.rst  partition clock ECO, change ECO leaf, top scan
.. ======================================================================

========================================================================
R45: the partition's clock ECO, the change ECO's leaf and the top's scan
========================================================================

1. What changed
===============

Release run R44 left three faults (its record, section 5): revision B's
partition missed the clock slew limit at TT by 1.2 ps, the partition's
clock insertion read 278.6 ps against 250, and its port registers spread
over 62.8 ps against 30 (42.7 ps on the earlier RTL's layout R30), with
the crossing skew across the levels at 64.9 ps at SS and 70.0 ps at FF.
No RTL, constraint or limit changed. The routed partition was repaired
again from R44's detailed route (the ECO and every later stage), and the
top was laid out again on the new partition views.

- The routed ECO's split buffers (``flow/reoc_part/eco_clock.tcl``) no
  longer hang below the leaf buffer as a stage of their own at the far
  registers' centre. The registers of R44's latest sink (278.6 ps) were
  the 14 that a split buffer took off ``clknet_leaf_36``, whose leaf
  buffer the touch-up had made RVT.
- The port-register stages aim at the median of the port registers and
  take those more than 10 ps before it. In R44 they aimed at the mean of
  all registers and took only those 30 ps before it, and no register was
  taken.
- Revision B's change ECO (``eco/reoc_part_eco.tcl``) hangs its new
  register on the leaf with the fastest clock edge at SS among those
  whose driver lies within 25 um, in place of the nearest.
- The top's scan links that a whole partition separates get buffers at
  their corners (``flow/reoc_top/scan_stitch.tcl``).
- With ``REOC_RECORD=1``, revision B's partition writes its record in its
  whole sign-off run (``scripts/signoff.sh``).

2. The partition's clock ECO
============================

Each trial ran the routed ECO and the stages after it on R44's detailed
route (``make views-route-part``). The figures are at SS on the ECO's own
extraction, read with the timing set-up of ``scripts/measure/clock.tcl``
and a listing of every clock sink added to it (the listing was a scratch
script outside the repository); hold is the ECO's own report at FF after
its route. The first row is R44's: its latest sink and spread from
``make measure-clock`` on the routed database, its slew from sign-off at
TT.

======================================  ==========  ===========  =========  ===========
Split buffer (far and slow groups)      Latest      Port spread  Slew max   Hold at FF
======================================  ==========  ===========  =========  ===========
below the leaf buffer (R44)             278.6       62.8         49.7 (TT)  -9.1
at the centre, fed from the leaf's      257.8       46.8         --         -22.1
feed
beside the leaf buffer, on its feed     237.0       21.1         78.1       -5.0
at the centre, branch buffer fed from   246.1       58.2         55.1       -18.4
the feeding buffer's input
at the centre, branch buffer on the     239.0       37.7         55.5       -2.4
feeding net (released)
======================================  ==========  ===========  =========  ===========

- Fed from the leaf's feeding net but standing at the registers' centre,
  the split buffers carried that net's wire out to them, and every leaf
  behind ``clknet_2_2__leaf_clk_core_regs`` came about 30 ps later. The
  trial was stopped after the ECO.
- Standing beside the leaf buffer, each split buffer drove the wire out
  to its group, up to 85 um. The own check passed (237.0 and 21.1 ps on
  the routed database, ``make measure-clock``), but the partition's
  sign-off failed on clocks: 75.143 ps at TT against 60 on 49 register
  clock pins, the groups of ``clknet_leaf_36`` (14) and ``clknet_leaf_31``
  (30 and 5). This was the layout of the first R45 attempt (section 4).
- With a branch buffer beside the feeding buffer, fed from its input,
  the groups kept the leaf's depth but came 30 to 50 ps before the other
  registers of their side: on this tree the level-2 buffers drive their
  leaves over up to 80 um (57 ps of wire, 180 ps edges at the leaf
  inputs), which the branch path skips. Three port registers of the
  readout then came 58 ps before the latest. The trial was stopped after
  the touch-up (hold +3.10 ps at FF after 72 swaps).
- With the branch buffer on the feeding net, the group is one stage
  deeper, and its branch and split buffers, which drive one input and a
  few nearby registers, take about as long as the feeding net's wire
  and a loaded leaf buffer. This layout was released: the touch-up
  swapped no cell (hold +8.77 ps at FF in ``func``, +9.04 ps in
  ``shift``), and ``make measure-clock`` reads 239.0 ps to the latest
  sink and a port spread of 37.6 ps over 273 registers, between
  ``u_readout.mask_word[69]`` (201.3 ps, on a split buffer that the
  port stage leaves alone) and ``u_readout.mask_valid`` (239.0 ps, one
  stage of 22 ps over the ECO's estimate).

The port-register stages take registers from 10 ps before the port
median (8 buffers ahead of 11 registers on the released layout). The ten
port registers on split buffers are left out, since their clock nets have
no wire while the ECO decides, and three of them are the earliest port
registers of the layout.


3. The top's global route
=========================

The first release attempt of R45 (``REOC_RECORD=1 make signoff`` at
commit 50528dd, on the layout with split buffers beside the leaf buffer)
rebuilt the top from its synthesis on the new partition views, and its
global route stopped:

.. code-block:: text

   M3   1835440   248033   13.51%   0 /  1 / 164
   [ERROR GRT-0116] Global routing finished with congestion.

All 164 gcells of overflow lay on one net, ``net5716``, in one column
over partition 6. It was a repeater of the scan link from
``u_core_regs.gen_carrier[6].gen_symbol[9].count[9]`` in the west column
(8.3, 575.2 um) to ``gen_carrier[7].u_mask_stage.mask_word[127]`` in the
east column (272.0, 833.3 um). Repair had buffered the link along its
straight line, two of its repeaters fell into the channels below and
above partition 6, and the wire between them had to cross the
partition. The partitions block M1 to M6, and the global router found no
room on M7 there: on R44's routed top no signal wire runs over a
partition. Allowed to end with congestion, it put the wire on M3 over
the partition.

The links between the halves of the top's looped chains, and between its
west and east columns, are now turned at corner buffers
(``flow/reoc_top/scan_stitch.tcl``, commit 8c8aea2): a link between
flops that a whole partition separates runs along a column and one
channel, by the shortest such way. On that placement 13 links got 25
buffers, and global routing ended with no overflow (setup +0.4 ps at SS
and hold +5.1 ps at FF at global route, on the first attempt's partition
views). The same attempt's partition sign-off failed on clock slew
(section 2); the attempt was stopped during revision B's steps, and the
partition's ECO was run again.

4. The release run
==================

The first start at commit 553f572 was stopped after 1.5 minutes, to
let revision B's partition write its record in its whole run
(commit 50528dd). The second, at 50528dd, is the attempt of sections 2
and 3: its top's global route stopped and its partition's sign-off failed
on clock slew, and it was stopped during revision B's steps. Neither
attempt's results stand in the figures below.

``REOC_RECORD=1 make signoff`` then ran in the working folder at commit
13fa27a, from 07:26:20 UTC on the 15-core machine, once the partition's
layout stages of the released trial had ended (the command kept them by
their keys). No file under the revision B tree's sources changed while it
ran; the documents were edited in another work tree.

======================  ======  ========  ===========  ==============================================
Step                    Result  Time (s)  Ended (UTC)  Note
======================  ======  ========  ===========  ==============================================
part_layout             PASS           1  07:26:21     kept by its keys
record_part             PASS         337  07:31:58
signoff_part            PASS         962  07:48:00     SIGNOFF PASS, 29 items
revb_tree               PASS           1  07:48:01
revb_eco                PASS         408  07:54:50     48 cells and 1 flop; 104 changed; 47 of 30,304 nets rewired
revb_eco_equiv          PASS          34  07:55:24
revb_eco_fault          PASS          12  07:55:36
revb_views_part         PASS         271  08:00:07
revb_signoff_part       PASS         825  08:13:52     SIGNOFF PASS, with --record
scan_part               PASS         105  08:15:37
scan_fault              PASS         344  08:21:21
xcheck_rtl              PASS           7  08:21:28
xcheck_part             PASS           8  08:21:36
xcheck_fault            PASS           7  08:21:43
top_layout              PASS       3,357  08:22:18     beside the steps above
revb_scan_part          PASS         109  08:23:32
formal                  PASS         897  08:38:29     run by make: not up to date
formal_faults           PASS         243  08:42:32
revb_views_top          PASS         160  08:45:12
scan_top                PASS         335  08:48:07
xcheck_top              PASS          68  08:49:15
measure                 FAIL          42  08:49:57     port spread 37.6 ps; insertion 239.0 ps passes
record_top              PASS         312  08:50:24
measure_faults          PASS          70  08:51:07
flat_timing             FAIL         370  08:57:17     crossing skew 63.4 (SS), 67.0 ps (FF)
flat_timing_fault       PASS         241  09:01:18
revb_flat_timing        FAIL         343  09:07:01     crossing skew 63.4 (SS), 66.9 ps (FF)
revb_latency            PASS          15  09:07:16     8 cycles against 9
record_revb_top         PASS         363  09:13:19
signoff_top             PASS       3,291  09:45:15     SIGNOFF PASS, 30 items
revb_signoff_top        PASS       2,924  10:02:03     SIGNOFF PASS, 30 items
handoff                 PASS           6  10:02:09
handoff_sdc             PASS         487  10:10:16
handoff_sdc_revb        PASS         512  10:18:48
handoff_sdc_fault       PASS          93  10:20:21
======================  ======  ========  ===========  ==============================================

The command ended after 10,441 s (2 h 54 min) with 32 steps passed and
3 failed, all three own checks: ``measure`` on the port-register spread,
and flat timing of both revisions on the crossing skew. Every level of
both revisions gives SIGNOFF PASS.

Revision B's partition wrote its figures into the revision B tree's
copy of ``runs/signoff.csv``, which a later rebuild of the tree replaced;
its rows in the repository's copy were taken from that run's
``report.json`` (``build/signoff/reoc_part_revb``), and revision B's top
rows from the tree's copy after the command.

5. Figures
==========

==========================================  ==================  ==================
Figure                                      R44                 R45
==========================================  ==================  ==================
partition setup at SS, hold at FF           +94.9, +3.2 ps      +114.1, +8.8 ps
partition IR drop, worst rail               0.64%               0.69%
partition port skew (sign-off window 47.2)  42.7 ps             39.3 ps
partition clock slew at TT (60)             49.7 ps             50.1 ps
partition insertion (250)                   278.6 ps            239.0 ps
partition port-register spread (30)         62.8 ps             37.6 ps
revision B setup, hold                      +94.6, +3.2 ps      +114.6, +9.0 ps
revision B clock slew at TT (60)            61.2 ps             50.2 ps
revision B cells changed (limit 200)        111                 104
top setup at SS, hold at FF                 +35.4, +3.8 ps      +40.6, +5.0 ps
top IR drop, VDD and VSS                    0.41, 0.53%         0.45, 0.61%
top power                                   440.0 mW            443.1 mW
top routed cells (flow report)              18,706              20,036
crossing skew, SS and FF (30)               64.9, 70.0 ps       63.4, 67.0 ps
==========================================  ==================  ==================

Flat timing (``make flat-timing``): revision A setup +114.1 ps inside,
+26.5 ps across the pins and +40.6 ps on top paths at SS, hold +8.9,
+3.8 and +5.0 ps at FF; revision B +114.6, +33.3, +40.6 and +9.0, +3.8,
+5.0. The partitions' registers start between 519.6 ps (carrier 5) and
571.8 ps (carrier 2) at SS behind the fixed stages that the top's routed
ECO puts on the partitions' clock pins, and carrier 2's pairs are the
worst at both corners.

6. Open
=======

- The partition's port registers spread by 37.6 ps against 30: three
  readout port registers on a split buffer (201.3 ps) are left alone by
  the port stage, whose estimate has no wire for their clock net, and
  ``u_readout.mask_valid`` got a stage on an estimate 20 ps early
  (239.0 ps).
- The crossing skew (63.4 and 67.0 ps): the stages on the partitions'
  clock pins are fixed counts from R35's flat timing, and the
  partitions' registers start 52 ps apart at SS. Choosing the counts
  from the routed partition's arrivals needs a new top layout, which
  this round did not make.
- The partition's aspect ratio, and the top's repeatability from run to
  run (R43), were not looked at again.
