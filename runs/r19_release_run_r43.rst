.. ======================================================================
.. r19_release_run_r43.rst  make signoff over two working sessions, and
.. why the top does not repeat from run to run
.. ======================================================================

====================================================================
R43: ``make signoff`` over two sessions, and the top's repeatability
====================================================================

1. The run
==========

``make signoff`` (``scripts/signoff.sh``) in a fresh clone of commit
2ee6923 with its own empty build folder, started as ``time make
signoff`` at 03:49:33 UTC on the 15-core, 47 GB machine of R42. The
working session ended at about 06:05 with the run in the partition's
routed ECO, and the run with it. In the next session, on the same
machine, the clone was fast-forwarded to 9afa232 (which changes only
``runs/runs.rst``) and ``make signoff`` was started again in the same
folder at 06:27:20. Every layout stage is kept by the content of its
inputs, so the second invocation began again at the partition's routed
ECO (the synthesis, floorplan, placement, clock tree and both routes
were kept); every later step ran in it. The log of the second
invocation is the run's excerpt, ``runs/excerpts/r43_release_run.txt``.

R43 is therefore not one command from a clean folder: it is two
invocations of the same command on the same folder, the first ended by
the end of a working session. On this machine the command needs more
than a working session (section 4).

=================  ======  ========  =============  ===========================================
Step               Result  Time (s)  Ended (UTC)    Note
=================  ======  ========  =============  ===========================================
part_layout        PASS    4,780     07:47:00       second invocation, from the routed ECO on
signoff_part       PASS    1,963     08:19:43       SIGNOFF PASS, record 17 of 17 (R30's figures)
revb_tree          PASS    96        08:21:19
revb_eco           PASS    905       08:36:24       47 cells; 156 added, moved or resized; 1 flop
revb_eco_equiv     PASS    90        08:37:54
revb_eco_fault     PASS    36        08:38:30
revb_views_part    PASS    351       08:44:21
revb_signoff_part  PASS    2,179     09:20:40       SIGNOFF PASS, record 19 of 19 (R38's figures)
scan_part          PASS    265       09:25:05
scan_fault         PASS    734       09:37:19
xcheck_rtl         PASS    18        09:37:37
xcheck_part        PASS    18        09:37:55
xcheck_fault       PASS    15        09:38:10
revb_scan_part     PASS    257       09:42:27       4 chains, 7,606 flops
formal             PASS    1,314     10:04:21
formal_faults      PASS    512       10:12:53
top_layout         PASS    10,940    10:49:20       beside the steps above
revb_views_top     PASS    183       10:52:23
scan_top           PASS    748       11:01:48       34 chains, 64,449 flops
xcheck_top         PASS    131       11:03:59
measure            FAIL    82        11:05:21       port-register skew 42.7 ps against 30
measure_faults     PASS    128       11:07:29
flat_timing        FAIL    638       11:18:07       crossing skew 48.0 (SS), 53.6 ps (FF)
flat_timing_fault  PASS    482       11:26:09
revb_flat_timing   FAIL    745       11:38:34       crossing skew 44.7 (SS), 56.5 ps (FF)
revb_latency       PASS    34        11:39:08       8 cycles against 9
signoff_top        --      --        --             running when this record was written
revb_signoff_top   --      --        --             not started (after signoff_top)
handoff            --      --        --             not started
=================  ======  ========  =============  ===========================================

The partition's detailed route in the first invocation repeated R30's
marker sequence (12,560 / 1,800 / 1,189 / 46 / 8 / 8 / 0), and the
partition's and revision B's sign-off figures equal
``runs/signoff.csv`` to the last digit (setup +86.529 ps and hold
+4.318 ps; revision B +86.467 and +4.260 ps), the fourth time for the
partition (R30, R40, R42, R43). The change ECO kept the wires of all
but 18 of 29,826 routed nets, as in R38, R40 and R42.

2. The top does not repeat: hold buffers named in another order
===============================================================

The top's detailed route read 4,269 / 608 / 337 / 7 / 0 markers, where
R42, built from the same files on the same partition views, read 4,242
/ 557 / 338 / 1 / 0. The two runs' databases were compared stage by
stage with a short OpenROAD script outside the repository that lists
every instance's name, cell, location and orientation:

==============================  ==========================================
Stage (R42 against R43)         Difference
==============================  ==========================================
synthesis (``1_2_yosys.v``)     none, once the clone's path is removed
floorplan, PDN                  none (13,975 and 27,753 instances)
global placement                none (28,270 instances)
resize, detailed placement      none (28,582 instances)
clock tree (``4_1_cts``)        755 hold buffers with another name at the
                                same place; two with another orientation
global route (``5_1_grt``)      the same 755 names; cell, location and
                                orientation of every instance equal
==============================  ==========================================

A second script listed, for each of the 4,552 hold buffers at global
route, its location and the pins on its input and output nets (a hold
buffer named by its location): the two lists are equal. The two tops
are the same circuit at the same places up to the global route, and
differ only in the names of 755 of the hold buffers that the clock-tree
stage's hold repair inserts. The detailed router takes nets and
instances in an order that follows their names, and from there the two
runs part: R43's routed ECO found 316 hold endpoints and inserted 377
buffers (R42 320 and 382), its detailed route read 4,199 / 555 / 340 /
6 / 0, and its timing on the new extraction read setup +8.4 ps at SS
and hold -1.3 ps at FF (R42 +10.5 and +3.8). The touch-up then swapped
13 cells for setup (R42 16) and, unlike R42, five clock buffers of the
``clktrunk_090`` and ``clktrunk_091`` branches to RVT for hold, to
setup +30.0 ps and hold +3.4 ps in its view.

The order in which the hold repair names its buffers changes from run
to run with the same inputs and thread count; the cause inside the tool
was not looked for. This is also the likeliest reason why R40's top did
not repeat R37b, which the R40 record left open, though R40's and
R37b's databases no longer exist to compare. The partition's flow, which
repeats to the last digit, had no such difference in any of its four
runs. A remedy on the project's side would give the clock-tree stage's
hold buffers names that follow their place before the global route; it
changes the top's layout and was not tried in this run.

The flow's post-route report (``flow/lib/report_routed.tcl``) reads
hold at FF -3.1 ps on 20 paths from input ports into top registers
(with the flow SDC and, run again by hand on the same database, with
the functional SDC), where R42's read +4.8 ps, while the touch-up and
the flat timing read +3.4 ps and the sign-off's slack passes (section
3). The difference between the report's view and the others was not
examined further in this run.

3. Stage 3
==========

Flat timing of revision A with eight partition copies (the command's
``flat_timing`` step):

=================================  ====================  ====================
Figure                             R42                   R43
=================================  ====================  ====================
setup inside, across, top at SS    +87.1, +45.3, +30.3   +87.3, +31.1, +39.0
hold inside, across, top at FF     +4.3, +9.5, +4.8      +4.3, +11.2, +3.4
crossing skew at SS                48.2                  48.0
crossing skew at FF                55.9                  53.6
=================================  ====================  ====================

Figures in ps. Setup across the pins is 14.2 ps worse than R42's and
setup on top paths 8.7 ps better; both pass, as do all the holds. The
crossing skew fails as in every run before it.

Revision B (``revb_flat_timing``) read setup +86.7, +34.1 and +39.0
ps at SS and hold +4.3, +8.0 and +3.4 ps at FF (inside, across the
pins, on top paths), and a crossing skew of 44.7 ps at SS and 56.5 ps
at FF (R42 46.3 and 59.0).

The base top's sign-off (``signoff_top``, ``-j 7``) started at 10:52:23.
When this record was written (11:55) its groups up to ``mutants`` had
passed, among them slack, placement, routing, LVS, power and IR, and
its DRC group was running; in R42 that group ended after 6,735 s. Its
verdict, revision B's top sign-off and the hand-off are not part of
this record: the run was still going when the working session had to
land its work.

4. Time
=======

The second invocation reached the end of the top's layout after 4 h
22 min (06:27 to 10:49), of which the partition's routed ECO and views
took 1 h 20 min; the top's layout took 3 h 02 min beside 2 h 26 min of
partition steps. The own checks across the levels took 47 min beside
the base top's sign-off. With the script of this run the two top
sign-offs go one after the other, which on this machine adds up to
about 3 h 25 min after the top's layout (R42: 6,754 s and 5,828 s), so
the whole command needs about 9 h 15 min here (the partition's layout
about 2 h 45 min as in R42, the top's 3 h 02 min, the sign-offs 3 h 25
min). ``scripts/signoff.sh`` now
starts revision B's top sign-off beside the base top's as soon as the
own checks have ended, as the two sign-offs ran in R42's stage 3 run by
hand without running out of memory. On R43's times that comes to
about 2 h 25 min after the top's layout instead of 3 h 25 min, and to
about 8 h 15 min for the whole command, still more than one working
session on this machine; the new order has not yet run.

5. Open
=======

- ``make signoff`` has not run to its end as one command in one
  working session: on this machine it needs more than one.
- R43's top sign-offs and hand-off did not run to their end.
- The crossing skew (48.0 and 53.6 ps; 44.7 and 56.5 in revision B),
  the partition's port-register skew (42.7 ps) and the partition's
  aspect ratio stay as listed in ``signoff/pending``.
- The top does not repeat from run to run (section 2); a remedy was
  not tried.
- The flow's post-route report and the touch-up read hold on input-port
  paths differently (section 2); not examined.
