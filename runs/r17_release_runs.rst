.. ======================================================================
.. r17_release_runs.rst  make signoff as one command from a clean checkout
.. ======================================================================

======================================================================
R39 to R41: ``make signoff`` from a clean checkout and build folder
======================================================================

Each run below is ``make signoff`` (``scripts/signoff.sh``) in a fresh
clone of the repository with its own empty build folder, started as
``time make signoff``. Stage 1 routes the partition and writes its
views; stage 2 runs the partition's sign-off, revision B's partition
(the change ECO on the routed base partition) and the partition-only
own checks beside the top's layout; stage 3 runs the top's sign-off,
revision B's top and the checks across the levels side by side; stage
4 collects the hand-off.

1. R39: commit a5abde2, stopped in the top's layout
===================================================

Started at 05:59:36 UTC. The machine stopped during the top's layout,
about 30 minutes after the partition's sign-off had ended, and the run
ended with it. Its build folder and logs were on that machine and are
not kept; the step times below were read from its log while it ran.

=================  ======  ========  =============
Step               Result  Time (s)  Ended (UTC)
=================  ======  ========  =============
part_layout        PASS    9,183     08:32:39
signoff_part       PASS    1,753     09:01:52
revb_tree          PASS    93        09:03:25
revb_eco           PASS    866       09:17:51
revb_eco_equiv     PASS    93        09:19:24
revb_eco_fault     PASS    39        09:20:03
revb_views_part    PASS    326       09:25:29
=================  ======  ========  =============

The partition's sign-off gave SIGNOFF PASS with ``record`` 17 of 17,
and its build repeated R30 stage by stage: the same synthesis netlist
apart from source-path attributes, the same clock-tree and global-route
figures, the same detailed-route marker sequence (12,560 / 1,800 /
1,189 / 46 / 8 / 8 / 0), and hand-off Liberty at SS, TT and FF, netlist
and LEF byte for byte equal to R30's. The change ECO's netlist was
equal to R38's (156 cells added, moved or resized, one flop).

2. R40: commit a5abde2 on another machine
=========================================

Started at 11:22:39 UTC on a new machine with an empty build folder,
and ended at 14:27:13 (11,074 s, ``real`` 3 h 4 min) with 24 steps
passed and 5 failed. The machine is about twice as fast as R39's: the
partition's layout took 4,237 s against 9,183.

=================  ======  ========  =============  ===========================================
Step               Result  Time (s)  Ended (UTC)    Note
=================  ======  ========  =============  ===========================================
part_layout        PASS    4,237     12:33:16
signoff_part       PASS    829       12:47:05       SIGNOFF PASS, record 17 of 17
revb_tree          PASS    40        12:47:45
revb_eco           PASS    354       12:53:39
revb_eco_equiv     PASS    42        12:54:21
revb_eco_fault     PASS    13        12:54:34
revb_views_part    PASS    156       12:57:10
revb_signoff_part  PASS    825       13:10:55       SIGNOFF PASS
scan_part          PASS    101       13:12:36       4 chains, 7,605 flops
scan_fault         PASS    306       13:17:42
xcheck_rtl         PASS    6         13:17:48
xcheck_part        PASS    8         13:17:56
xcheck_fault       PASS    6         13:18:02
revb_scan_part     PASS    103       13:19:45       4 chains, 7,606 flops
formal             PASS    784       13:32:49
formal_faults      PASS    213       13:36:22
top_layout         PASS    3,890     13:38:06       beside stage 2
revb_views_top     PASS    62        13:39:08
scan_top           PASS    307       13:43:13       34 chains, 64,449 flops
xcheck_top         PASS    299       13:48:12
measure            FAIL    32        13:48:44       port-register skew 42.7 ps against 30
measure_faults     PASS    52        13:49:36
flat_timing        FAIL    272       13:54:08       crossing skew 51.6 (SS), 53.8 ps (FF)
flat_timing_fault  PASS    187       13:57:15
revb_flat_timing   FAIL    258       14:01:33       hold -3.0 ps at FF; skew 48.3, 56.7 ps
revb_latency       PASS    13        14:01:46       8 cycles against 9
revb_signoff_top   FAIL    2,255     14:16:43       stopped: rebuilt the base top (below)
signoff_top        PASS    2,944     14:27:10       SIGNOFF PASS, record 19 of 19
handoff            FAIL    3         14:27:13       no sign-off run of revision B's top
=================  ======  ========  =============  ===========================================

The run's excerpt is ``runs/excerpts/r40_release_run.txt``.

2.1 The script's fault
----------------------

``revb_signoff_top`` called ``make revb-signoff-top`` without the
partition's hand-off views and with the default base hand-off as a
prerequisite, so make built the base top again from synthesis on the
placed partition's views (from 13:43 on), while the base top's
sign-off read the routed top. The rebuild was stopped in its detailed
routing at 14:16. It had rewritten the top's stages up to global
routing, none of the routed top's files: ``make handoff`` found that no
build file read by the top's sign-off had changed since it read it,
the synthesis netlist included (the placed views gave the same netlist).
``scripts/signoff.sh`` now passes ``HANDOFF_BASE=`` and the hand-off
views to revision B's top steps and to the hand-off (commit db3d264).
In R40's folder, the two steps were then run by hand with those
arguments: ``make revb-signoff-top HANDOFF_BASE=
REOC_VIEWS=build/reoc_part/handoff REVB_SIGNOFF_CORES=6`` (section 4).

2.2 What repeated and what did not
----------------------------------

The partition repeated R30 on the new machine: the same detailed-route
marker sequence, and sign-off figures equal to runs/signoff.csv to the
last digit (setup +86.529 ps, hold +4.318 ps, 5,034.34 um2 of cells,
254,058 um of wire, 53.08 mW). Revision B's partition repeated R38
(setup +86.467 ps, hold +4.260 ps, 47 cells changed, one flop added,
254,227 um of wire).

The top did not repeat R37b. Its sign-off passes, and its recorded
figures lie within the 2% of ``record``, but the timing differs:

=====================================  ===========  ===========
Figure                                 R37b         R40
=====================================  ===========  ===========
sign-off setup at SS                   +30.8 ps     +40.1 ps
sign-off hold at FF                    +3.8 ps      +3.4 ps
cell area                              2,844.15     2,849.9 um2
wire length                            254,574      254,700 um
IR drop VDD, VSS                       0.98, 1.62%  0.98, 1.62%
flat setup across the pins, SS         +25.4        +28.6 ps
flat setup on top paths, SS            +30.8        +40.1 ps
flat hold across the pins, FF          +6.0         +0.2 ps
flat hold on top paths, FF             +3.8         +3.4 ps
crossing skew, SS and FF               54.6, 47.5   51.6, 53.8 ps
revision B flat setup across the pins  +28.4        +31.7 ps
revision B flat hold across the pins   +2.9         -3.0 ps (2)
revision B crossing skew, SS and FF    51.3, 50.4   48.3, 56.7 ps
=====================================  ===========  ===========

R37b was not built in one pass: its touch-up ran again on R37's ECO
database, and stages of that database had been restored from a copy of
the build folder (record r16, section 7). Which input of R37b's stages
differs from a build from the committed files was not found in this
run. R41 (section 5) repeats R40's commit for the layout with the
script's fix, and shows whether the top repeats from a clean folder.

The new flat-timing miss is revision B's hold into partition 7 at FF:
``gen_carrier[7].u_req_stage.req_slot_num_e1[6]`` to the partition's
``req_slot_num_e2[6]``, -3.0 ps, and ``req_rm_sel_e1[0]`` to
``req_rm_sel_e2[0]``, -0.5 ps. The launch clock arrives at 349.3 ps and
the capture clock at 453.4 ps; the data path holds six buffers inside
the partition. Revision A's worst crossing hold is the same path at +0.2 ps,
with the capture clock at 450.2 ps: in revision B the capture
register's clock comes 3.2 ps later. Revision B's ECO adds one flop to
an existing clock leaf of the partition; whether that load moved this
register's clock was not traced. The miss is listed in
``signoff/pending`` with the crossing skew.

3. Time of the whole command
============================

On R40's machine, the command's stages took: partition layout 71 min;
the top's layout 65 min beside the partition's sign-off, revision B's
partition and the partition checks (63 min); stage 3 49 min for the
top's sign-off (its DRC 2,941 s) beside the checks across the levels
(23 min) and revision B's top. Without the script's fault, revision B's
top sign-off (section 4) would have run beside the top's. The command
takes about 3 h 10 min on that machine and about 8 h 40 min on R39's,
which is longer than a working session there.

4. R40's revision B top, run by hand after the fault
====================================================

``make revb-signoff-top HANDOFF_BASE= REOC_VIEWS=build/reoc_part/handoff
REVB_SIGNOFF_CORES=6`` in R40's folder, 15:28:17 to 16:13:24 UTC (45
min, beside R41), built nothing and ran the sign-off of revision B's
top: SIGNOFF PASS, 30 passed, ``record`` 19 of 19, setup +40.1 ps at SS,
hold +3.4 ps at FF, IR drop 0.98% VDD and 1.61% VSS, 436.56 mW, DRC
2,701 s. ``make handoff HANDOFF_BASE= REOC_VIEWS=build/reoc_part/handoff``
then collected the hand-off of both revisions in 5 s, after finding
that no build file read by any of the four sign-off runs had changed.

R40 is therefore complete for both levels of both revisions, with
SIGNOFF PASS on each, but in three invocations (the command and the two
steps by hand), not as one command. Its own checks miss three limits:
the partition's port-register skew, the crossing skew of both
revisions, and revision B's flat hold (section 2.2).

5. R41: commit db3d264, with the script's fix
=============================================

Started at 15:29:43 UTC in a fresh clone with an empty build folder,
beside section 4's run. The working session ended while it ran, with
its step part_layout passed in 4,492 s (at 16:44:35) and stage 2 running. Its results are not in
this record; a later run of the same commit, or the rest of this one if
its build folder is kept, gives them.
