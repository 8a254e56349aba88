.. ======================================================================
.. r18_release_run_r42.rst  make signoff on a slower machine, and the
.. top's hold margin into the partitions
.. ======================================================================

==================================================================
R42: ``make signoff`` again, and a hold margin into the partitions
==================================================================

1. The run
==========

``make signoff`` (``scripts/signoff.sh``) in a fresh clone of commit
2746280 with its own empty build folder, started as ``time make
signoff`` at 18:01:03 UTC. At 19:57:54, while the partition's layout ran,
the clone was fast-forwarded to commit f0dd901, which changes only the
top's routed ECO (``flow/reoc_top/eco_clock_pins.tcl`` and
``flow/reoc_top/stages.mk``, section 3). No file that the partition's
stages read changed, and every later step reads f0dd901's files. The
working session ended before the run did, and the run ended with it.

The machine has 15 cores and 47 GB like R40's, but is slower than R39's:
the partition's layout took 10,075 s (R39 9,183 s, R40 4,237 s), and
every later step about twice R40's time. ``make signoff`` as a whole
would take about nine hours on it, which is longer than a working
session.

=================  ======  ========  =============  ===========================================
Step               Result  Time (s)  Ended (UTC)    Note
=================  ======  ========  =============  ===========================================
part_layout        PASS    10,075    20:48:58
signoff_part       PASS    1,626     21:16:04       SIGNOFF PASS, figures equal to R30's
revb_tree          PASS    75        21:17:19
revb_eco           PASS    813       21:30:52       47 cells; 156 added, moved or resized
revb_eco_equiv     PASS    76        21:32:08
revb_eco_fault     PASS    27        21:32:35
revb_views_part    PASS    287       21:37:22
revb_signoff_part  PASS    1,839     22:08:01       SIGNOFF PASS, figures equal to R38's
scan_part          PASS    232       22:11:53       4 chains, 7,605 flops
scan_fault         PASS    686       22:23:19
xcheck_rtl         PASS    16        22:23:35
xcheck_part        PASS    18        22:23:53
xcheck_fault       PASS    15        22:24:08
revb_scan_part     PASS    251       22:28:19       4 chains, 7,606 flops
formal             PASS    1,457     22:52:36
formal_faults      PASS    540       23:01:36
=================  ======  ========  =============  ===========================================

Beside these, the top's layout had passed its global route (setup +8.2
ps at SS, hold +5.1 ps at FF, no overflow), its detailed route (0
markers after 4,242 / 557 / 338 / 1 / 0) and its routed ECO (section 3)
at 23:14, and ``top_layout`` passed at 23:34:58 in 9,960 s.

=================  ======  ========  =============  ===========================================
Stage 3, command   Result  Time (s)  Ended (UTC)    Note
=================  ======  ========  =============  ===========================================
top_layout         PASS    9,960     23:34:58       beside stage 2
revb_views_top     PASS    151       23:37:29
scan_top           PASS    688       23:46:26       34 chains
xcheck_top         PASS    130       23:48:36
measure            FAIL    82        23:49:58       port-register skew 42.7 ps against 30
signoff_top        --      --        --             routing check ended by the kernel at 819 s
revb_signoff_top   --      --        --             ended with the session
=================  ======  ========  =============  ===========================================

The top's sign-off did not fail on the design: its routing check's
OpenROAD process (14.2 GB) was ended by the kernel's out-of-memory
killer at 23:48:37, with revision B's top sign-off, ``scan_top`` and
``xcheck_top`` running beside it on the 47 GB machine (``dmesg``:
"Out of memory: Killed process ... (openroad.bin) anon-rss:14166284kB").
The check reported "openroad exited with -9". The working session
ended four minutes later, and the run with it.

1.1 Stages 3 and 4 run again by hand
------------------------------------

In the next working session, in the same folder and clone (commit
f0dd901, no file changed), the steps of stage 3 that had not passed and
stage 4 were run again with the commands and arguments of
``scripts/signoff.sh``, by a shell script outside the repository that
repeats the script's ``step`` function. The base top's sign-off ran
alone until its routing check had passed; revision B's top sign-off
was then started beside it (at 01:12), and the base top's outcome was
read from its last line. The own checks ran beside them.

=================  ======  ========  =============  ===========================================
Stages 3 and 4     Result  Time (s)  Ended (UTC)    Note
=================  ======  ========  =============  ===========================================
measure_faults     PASS    121       00:16:46
flat_timing        FAIL    583       00:26:29       crossing skew 48.2 (SS), 55.9 ps (FF)
flat_timing_fault  PASS    325       00:31:54
revb_flat_timing   FAIL    541       00:40:55       crossing skew 46.3 (SS), 59.0 ps (FF)
revb_latency       PASS    26        00:41:21       8 cycles against 9
signoff_top        PASS    6,754     02:07:19       SIGNOFF PASS, record 19 of 19
revb_signoff_top   PASS    5,828     02:49:46       SIGNOFF PASS, record 19 of 19
handoff            PASS    11        02:49:57       both levels, both revisions
=================  ======  ========  =============  ===========================================

``scripts/signoff.sh`` now runs the two top sign-off runs one after
the other (commit e1ca58f). On this machine R42 took 5 h 34 min to the end
of the top's layout, and the two top sign-offs 2 h 35 min partly side
by side (from 00:14:45 to 02:49:46), so the command as a whole comes
to between 8 h 30 min and 9 h with them in turn, longer than a working
session; on R40's machine it took about 3 h 10 min.

Three steps fail, each on a miss listed in ``signoff/pending``: the
partition's port-register skew (``measure``) and the crossing skew of
both revisions (``flat_timing``, ``revb_flat_timing``). Every other
step passed.

The run's excerpt is ``runs/excerpts/r42_release_run.txt``.

2. What repeated
================

The partition repeated R30 on a third machine: the detailed-route
marker sequence 12,560 / 1,800 / 1,189 / 46 / 8 / 8 / 0, and sign-off
figures equal to runs/signoff.csv to the last digit (setup +86.529 ps,
hold +4.318 ps, 5,034.3 um2 of cells, 254,058 um of wire, 53.081 mW).
Revision B's partition repeated R38 and R40 (setup +86.467 ps, hold
+4.260 ps, 47 cells changed, one flop added, 52.848 mW).

3. Revision B's flat hold: a hold margin into the partitions
============================================================

R40's flat timing of revision B missed hold across the pins by 3.0 ps
at FF, on ``gen_carrier[7].u_req_stage.req_slot_num_e1[6]`` into
partition 7's ``req_slot_num_e2[6]``; revision A's worst crossing hold
was the same path at +0.2 ps. The top's sign-off, which reads the
partition's Liberty view, found no hold path under +3.4 ps, so flat
timing read that path at least 3.2 ps worse than the view in revision
A and 6.2 ps worse in revision B, whose routed ECO clocks the
capturing register 3.2 ps later. ``signoff help closing`` (asap7) gives
4 to 6 ps for the difference between flat timing and a block timed
alone.

The fix is in the top, which both revisions share: the top's routed ECO
repairs hold on the paths into the partitions' pins with 10 ps more
margin than on the rest. The flow raises the hold uncertainty at the
eight partitions' clock pins, the capturing clock pins of those checks,
from the flow SDC's 8 ps to 18 ps, in the ECO's hook
(``flow/reoc_top/eco_clock_pins.tcl``, ``ECO_TOP_PIN_HOLD_MARGIN``).
Sign-off reads its own SDC and is not changed. It is the first attempt
on this miss.

R42's top ECO (log ``5_4_eco``) put the 18 ps at the clock pins, found
320 endpoints under the hold margin with -20.8 ps the worst
(``gen_carrier[2].u_part/scan_in[3]``), and inserted 382 hold buffers,
after which its worst hold at FF was +5.0 ps with no negative slack; 451
cells were new or resized in all (R32 353, R37b 366 without the pin
margin). Its detailed route of the whole top ended with 0 markers
(4,206 / 538 / 285 / 8 / 0), and the flow's timing on the new
extraction, with the 18 ps still at the partitions' clock pins, read
setup +10.5 ps at SS and hold +3.8 ps at FF with no negative slack.

3.1 Flat timing of the new top, run by hand
-------------------------------------------

The top's layout passed at 23:34:58 (9,960 s; 20,293 standard cells
against R37b's 20,173, setup +30.3 ps at SS and hold +4.8 ps at FF in
the flow's timing after the touch-up, 16 swaps). Ahead of the run's own
flat-timing step, ``make flat-timing-ff FLAT_REPORTS=build/flat/probe_reva``
and ``make flat-timing`` with revision B's partition netlist and SPEF
(``FLAT_REPORTS=build/flat/probe_revb``) were run by hand in R42's folder
on its routed top.

=====================================  ===========  ===========
Figure                                 R40          R42
=====================================  ===========  ===========
flat hold across the pins, FF          +0.2 ps      +9.5 ps
flat hold inside, on top paths, FF     +4.3, +3.4   +4.3, +4.8 ps
revision B flat setup across, SS       +31.7        +48.4 ps
revision B flat setup on top paths     +40.1        +30.3 ps
revision B flat hold across the pins   -3.0         +6.6 ps
crossing skew, revision A, FF          53.8         55.9 ps
crossing skew, revision B, SS          48.3         46.3 ps
crossing skew, revision B, FF          56.7         59.0 ps
=====================================  ===========  ===========

The command's own steps (``flat_timing`` and ``revb_flat_timing``,
section 1.1) then gave the same figures: revision A setup +87.1 ps
inside, +45.3 ps across the pins and +30.3 ps on top paths at SS (R40
+28.6 across the pins), hold +4.3, +9.5 and +4.8 ps at FF; revision B
setup +86.4, +48.4 and +30.3 ps, hold +4.3, +6.6 and +4.8 ps. Hold
across the pins passes in both revisions, and setup across the pins is
16.7 ps better than in R40 in revision A, so the extra hold buffers did
not cost setup there. The crossing skew still fails in both.

3.2 The top's sign-off
----------------------

=====================================  ===========  ===========
Figure (``signoff run``)               R37b         R42
=====================================  ===========  ===========
setup at SS                            +30.8 ps     +30.3 ps
hold at FF                             +3.8 ps      +4.1 ps
cell area                              2,844.2      2,853.5 um2
wire length                            254,574      254,728 um
power                                  439.2        439.2 mW
IR drop VDD, VSS                       0.98, 1.62%  0.98, 1.62%
revision B: setup, hold                +30.8, +3.8  +30.3, +4.1 ps
revision B: IR drop VDD, VSS           0.98, 1.61%  0.98, 1.61%
=====================================  ===========  ===========

Both revisions' tops give SIGNOFF PASS, with 0 router markers, 0 opens
and shorts, and no slew or capacitance miss (worst slew 291.9 ps
against 320 at SS). Their figures lie within 2% of the recorded R37b
figures; the top's rows of ``runs/signoff.csv`` were then written
again from R42's database (``signoff run --only
placement,routing,power,slack --record`` on each revision), so that the
record is the release run's.

4. Open
=======

- ``make signoff`` has still not run to its end as one command: R42's
  stages 3 and 4 were run again by hand after the out-of-memory stop
  and the end of the session (section 1.1). On a machine like R42's
  the command takes about 8 h 30 min, longer than a working session.
- The crossing skew, the partition's port-register skew and the
  partition's aspect ratio stay as listed in ``signoff/pending``.
- Why R40's top, built from the committed files of a5abde2, did not
  repeat R37b is not found. R42's top, built from the committed files
  of f0dd901 by the command, is now the release's top, so R37b is no
  longer a figure of the release.
