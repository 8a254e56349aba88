.. ======================================================================
.. r22_release_run_r46.rst  top clock ECO from the routed arrivals
.. ======================================================================

==================================================================
R46: the top's clock ECO set from the routed partition's arrivals
==================================================================

1. What changed
===============

Release run R45 left the crossing skew between the levels at 63.4 ps at
SS and 67.0 ps at FF (its record, section 6), worse than the 48.2 and
55.9 ps that R42 had listed. The top's routed ECO put fixed counts of
delay stages on the partitions' clock pins (1, 1, 2, 2, 0, 0, 1, 1 for
carriers 0 to 7), chosen from R35's flat timing, and on R45's layout
the partitions' registers started 52 ps apart at SS from carrier to
carrier. No RTL, constraint, limit or partition layout step changed.

- The routed partition's hand-off lists each port register with its
  port and its early and late clock arrival, one file a corner
  (``reoc_part_port_registers_SS.txt``, ``_TT``, ``_FF``, written by
  ``flow/lib/write_views.tcl``). The partition's Liberty views and LEF
  came out the same as R45's, so the top's stages before its ECO kept
  their keys.
- The top's routed ECO (``flow/reoc_top/eco_clock_pins.tcl``) pairs
  those registers, pin by pin, with the top registers at the other end
  of the pin's paths, and reads each pair's skew at SS and FF on the
  routed top's extraction. It tries ``BUFx2`` stages ahead of each
  pin's tap driver and keeps the count with the smallest worst pair
  over both corners. Top registers whose worst pair stays over 30 ps are
  tried with one and two ``BUFx2`` stages ahead of their clock pins; the
  largest worst pair that no register's stages lower sets a floor, and
  only the registers over it take stages.

2. The ECO's estimate against flat timing
=========================================

The ECO reads late arrivals at SS and early ones at FF, where flat timing
(``scripts/flat/flat_timing.tcl``) reads the midpoint of early and late.
The skew is therefore divided by the partition's ratio of late (SS) or
early (FF) arrival to that midpoint (1.0878 and 0.9135 on the R45
partition). With that ratio, the ECO's pair skews read on R45's routed
top came out, pair by pair against R45's flat timing, 0 to 6 ps under it
at SS (median 4 ps under) and 4 ps under to 4 ps over it at FF. Without
the ratio they were 10 to 16 ps under at SS and 7 to 16 ps over at FF.
The comparison ran the ECO's pairing on R45's final top database in an
OpenROAD session and read the pairs against R45's reports with scratch
scripts outside the repository.

3. The first attempt
====================

``REOC_RECORD=1 make signoff`` at commit c203c85 (15:18 UTC) ran the
partition's steps (its views written again with the new file) and
failed in the top's layout after 1,497 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Error: eco_repair.tcl, 231 eco: nets left unrouted

The ECO then kept a stage that lowered a pin's worst pair and took out
the next, which did not. The net left between the kept stage and the
tap driver got no routing guide from the incremental global route:
three pin nets (carriers 3, 6 and 7) were found with none, by a session
that ran the same ECO step and the incremental global route on R45's
routed top. The ECO now takes every trial stage out and puts the chosen
count in afresh (commit 89e74fc), and the same session found no net
without a guide. The attempt was stopped during the partition's own
checks, and none of its results stand below.

The same session showed that a stage taken out leaves its net timed
from the placement's estimate rather than the extraction, so a top
register read up to 2 ps apart from its trial; the register stages are
therefore chosen from their trial figures.

4. The release run
==================

``REOC_RECORD=1 make signoff`` ran in the working folder at commit
89e74fc, from 16:16:27 UTC on the 15-core machine, after the first
attempt had been stopped. The partition's layout stages and their
hand-off views were kept by their keys from the first attempt, which
had written the views again with the port-register lists; the top's
stages up to its detailed route were kept from R45. No file under the
revision B tree's sources changed while it ran; the documents were
edited in another work tree.

======================  ======  ========  ===========  ==============================================
Step                    Result  Time (s)  Ended (UTC)  Note
======================  ======  ========  ===========  ==============================================
part_layout             PASS           1  16:16:28     kept by its keys; views written again
record_part             PASS         467  16:24:15
signoff_part            PASS       1,100  16:42:35     SIGNOFF PASS
revb_tree               PASS           1  16:42:36
revb_eco                PASS           1  16:42:37     kept by its keys (R45)
revb_eco_equiv          PASS          43  16:43:20
revb_eco_fault          PASS          17  16:43:37
revb_views_part         PASS           1  16:43:38     kept by its keys
top_layout              PASS       2,339  16:55:27     from the routed ECO on, beside the steps above
revb_signoff_part       PASS         989  17:00:07     SIGNOFF PASS, with --record
scan_part               PASS         114  17:02:01
scan_fault              PASS         403  17:08:44
xcheck_rtl              PASS           9  17:08:53
xcheck_part             PASS          12  17:09:05
xcheck_fault            PASS           8  17:09:13
revb_scan_part          PASS         123  17:11:16
formal                  PASS         802  17:24:38     run by make: not up to date
formal_faults           PASS         298  17:29:36
revb_views_top          PASS         165  17:32:21
scan_top                PASS         370  17:35:46
xcheck_top              PASS          74  17:37:00
measure                 FAIL          49  17:37:49     port spread 37.6 ps; insertion 239.0 ps passes
record_top              PASS         367  17:38:28
measure_faults          PASS          78  17:39:07
flat_timing             FAIL         327  17:44:34     crossing skew 48.9 (SS), 44.5 ps (FF)
flat_timing_fault       PASS         217  17:48:11
revb_flat_timing        FAIL         349  17:54:00     crossing skew 48.9 (SS), 44.5 ps (FF)
revb_latency            PASS          15  17:54:15     8 cycles against 9
record_revb_top         PASS         390  18:00:45
signoff_top             PASS       3,227  18:32:15     SIGNOFF PASS
revb_signoff_top        PASS       2,893  18:48:58     SIGNOFF PASS
handoff                 PASS           5  18:49:03
handoff_sdc             PASS         562  18:58:25
handoff_sdc_revb        PASS         601  19:08:26
handoff_sdc_fault       PASS         101  19:10:07
======================  ======  ========  ===========  ==============================================

The command ended after 10,420 s (2 h 54 min) with 32 steps passed and
3 failed, all three own checks: ``measure`` on the port-register spread,
and flat timing of both revisions on the crossing skew. Every level of
both revisions gives SIGNOFF PASS.

Revision B's top wrote its figures into the revision B tree's copy of
``runs/signoff.csv``; its rows in the repository's copy were taken from
there after the command.

5. The top's clock ECO
======================

The released run's ECO (``5_4_eco.log`` of the top) read the partition
pins at 384.3 to 412.2 ps at SS and 218.7 to 237.0 ps at FF, before any
stage, and chose:

=======  ===========  ==========  ============================  ==============================
Carrier  Pin at SS    Stages      Worst pair, SS and FF,        One more stage would give
         (ps)         kept        on the ECO's estimate (ps)    (SS and FF, ps)
=======  ===========  ==========  ============================  ==============================
0        401.8        0           42.6, 53.6                    60.7, 64.0
1        405.5        0           22.2, 35.7                    34.3, 46.0
2        412.2        0           31.4, 45.1                    49.6, 55.6
3        398.9        1           25.5, 36.5                    32.3, 46.3
4        403.6        0           23.5, 35.7                    38.8, 46.1
5        400.6        0           43.4, 33.9                    35.2, 44.3
6        386.5        1           26.0, 38.0                    33.3, 47.9
7        384.3        1           23.2, 36.5                    36.0, 46.4
=======  ===========  ==========  ============================  ==============================

A stage added 19.6 to 19.8 ps at SS and 9.4 to 9.5 ps at FF to a pin
(late and early arrival). Of the top's registers on partition paths,
1,402 had a worst pair over 30 ps after the pins' stages. On trial of one
and two stages each, the least worst pair that one of them could not
lower was 43.6 ps, at carrier 5's ``u_mask_stage.mask_word[70]``, whose
partition register comes first at SS; 73 registers over that floor took
one stage each, mostly ``u_mask_stage`` registers of carriers 0 and 2.
The ECO added or resized 604 cells (R45 503) and routed every signal
wire again to 0 markers; the touch-up swapped 31 cells for setup and 1
for hold.

6. Figures
==========

==========================================  ==================  ==================
Figure                                      R45                 R46
==========================================  ==================  ==================
partition setup at SS, hold at FF           +114.1, +8.8 ps     +114.1, +8.8 ps
partition port-register spread (30)         37.6 ps             37.6 ps
revision B partition setup, hold            +114.6, +9.0 ps     +114.6, +9.0 ps
top setup at SS, hold at FF                 +40.6, +5.0 ps      +30.0, +5.4 ps
top IR drop, VDD and VSS                    0.45, 0.61%         0.45, 0.62%
top power                                   443.1 mW            443.2 mW
top routed cells (flow report)              20,036              20,137
top ECO cells added or resized              503                 604
flat setup across the pins at SS            +26.5 ps            +24.0 ps
flat hold across the pins at FF             +3.8 ps             +5.3 ps
crossing skew, SS and FF (30)               63.4, 67.0 ps       48.9, 44.5 ps
==========================================  ==================  ==================

The partition's figures are R45's layout read again. Revision B's top
gives the same setup and hold as the base top (+30.0 and +5.4 ps), IR
0.45% on VDD and 0.61% on VSS, and 440.5 mW. Flat timing of revision B:
setup +114.6 ps inside, +33.2 ps across the pins and +30.0 ps on top
paths at SS, hold +9.0, +5.3 and +5.4 ps at FF, and the same worst
pairs as revision A. The top's setup fell from +40.6 to +30.0 ps, the
touch-up's target, on ``u_core_regs.address_q[2]`` to
``u_core_regs.gen_carrier[4].read_q[6]``, a path inside the top.

In flat timing the partitions' registers start between 521.5 ps
(carrier 5) and 541.4 ps (carrier 3) at SS, 20 ps apart (R45: 52 ps).
Per carrier, the pairs (partition register less top register) span at
SS from -32.0 to 17.4 ps (carrier 0) up to -48.9 to 11.1 ps (carrier 5),
and at FF from 9.9 to 42.2 ps (carrier 0) and 9.0 to 44.5 ps (carrier
2): the partitions' registers come about 25 ps later, against the top's,
at FF than at SS.

7. Open
=======

- The crossing skew, 48.9 ps at SS and 44.5 ps at FF against 30: at SS
  it is 0.7 ps over the 48.2 ps listed from R42. The ECO chooses each
  pin's stages before the top registers' stages. Carrier 5 kept no pin
  stage, since one would have put its pairs at FF at 44.3 ps on the
  estimate, over the 43.4 ps at SS it had; register stages could then
  have lowered those FF pairs, and its SS pair would have come down by
  about 18 ps. A choice of the pin's stages that counts the register
  stages after it is the next step; this round did not run it. The
  ECO's estimate also reads 0 to 6 ps under flat timing at SS.
- The partition's port registers spread by 37.6 ps against 30 (R45's
  layout, unchanged).
- The partition's aspect ratio, and the top's repeatability from run to
  run (R43), were not looked at again.
- The routed partition's port-register lists stay beside its views in
  the build; ``make handoff`` does not collect them.
