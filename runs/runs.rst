.. ======================================================================
.. runs.rst  table of implementation runs
.. ======================================================================

=====================
REOC run table
=====================

1. Runs
=======

Every run that reached a stage is listed below, newest last. Slacks are in
ps at SS (setup) and FF (hold), from the flow's own timing with 5% OCV and
28 ps of setup uncertainty. Overflow and DRC counts stay empty until a run
reaches global and detailed routing. Area is the standard-cell area without
macros. The records named in the last column give the tool's lines, the
diagnosis and the fix.

=====  =======  =========  ===========  ======  ========  =====  ========  ===  ========  ================================
Run    Commit   Level      Stage        WNS     TNS       Hold   Overflow  DRC  Area um2  Record
=====  =======  =========  ===========  ======  ========  =====  ========  ===  ========  ================================
R1     7ee27cc  reoc_part  synthesis    --      --        --     --        --   3,789     r01_first_synthesis
R1     7ee27cc  reoc_top   synthesis    --      --        --     --        --   --        r01_first_synthesis
R2     7ee27cc  reoc_part  placement    +159.0  0         -12.1  0 (1)     --   4,585     r02_partition_place
R3     7ee27cc  reoc_top   placement    -379.8  -128,544  +2.1   --        --   2,722     r03_top_place
R4     7ee27cc  reoc_top   placement    +35.0   0         +0.1   --        --   2,734     r03_top_place
R5     c5260a2  reoc_part  clock tree   +97.9   0         -26.8  --        --   5,290     r04_partition_clock_route
R6     c5260a2  reoc_part  global rte   +67.8   0         -36.3  0         --   5,290     r04_partition_clock_route
R7     1c3071c  reoc_part  placement    +133.4  0         -13.6  --        --   4,593     r06_partition_clock_tree
R8     9e3068a  reoc_part  clock tree   +93.9   0         -8.9   --        --   5,038     r06_partition_clock_tree
R9     9e3068a  reoc_part  global rte   +62.9   0         -15.8  0         --   5,038     r06_partition_clock_tree
R10    9e3068a  reoc_part  detail rte   +98.3   0         -16.5  0         0    5,038     r07_partition_route
R11    9e3068a  reoc_part  hold ECO     --      --        --     --        --   --        r07_partition_route
R12    94dde7b  reoc_part  detail rte   +115.0  0         +0.2   0         0    5,057     r09_repair_and_top_route
R13    4c4ad8e  reoc_top   detail rte   -3.7    -20.4     -40.0  0         0    3,069     r09_repair_and_top_route
R14    df00a88  reoc_part  detail rte   +104.9  0         -0.5   0         0    5,060     r10_rebuild_and_signoff
R15    df00a88  reoc_top   detail rte   -29.0   -183.9    -18.8  0         0    3,079     r10_rebuild_and_signoff
R16    df00a88  reoc_top   ECO          --      --        --     --        --   --        r10_rebuild_and_signoff
R17    d77412f  reoc_top   ECO route    -12.6   -46.7     +2.7   0         0    3,201     r10_rebuild_and_signoff
R18    1f36033  reoc_part  detail rte   +86.1   0         +0.9   0         0    5,138     r11_grids_and_closure
R19    1f36033  reoc_part  global rte   0.0     0         -22.8  0         --   --        r11_grids_and_closure
R20    ddd3f3a  reoc_top   detail rte   +60.6   0         -25.0  0         0    3,018     r11_grids_and_closure
R21    9a7d0a3  reoc_part  ECO route    +88.4   0         -6.2   0         0    5,144     r11_grids_and_closure
R22    07a7a91  reoc_part  ECO route    +86.5   0         -0.2   0         0    5,152     r12_eco_slew_and_top_mesh
R23    ef0d197  reoc_top   global rte   +4.5    0         +5.1   0         --   --        r12_eco_slew_and_top_mesh
R24    d6ee7f6  reoc_top   detail rte   +45.4   0         -16.4  0         0    3,229     r12_eco_slew_and_top_mesh
R25    9f2f722  reoc_part  ECO route    +85.2   0         -6.7   0         0    --        r12_eco_slew_and_top_mesh
R26    fac5991  reoc_part  touch-up     +86.5   0         +4.3   0         14   5,152     r12_eco_slew_and_top_mesh
R27    a0faf65  reoc_part  Vt touch-up  +86.5   0         +4.3   0         0    5,152     r13_vt_touchup
R28    35d2378  reoc_top   touch-up     +6.3    0         +3.4   0         0    --        r13_vt_touchup
R29    5ae85d0  reoc_part  change ECO   --      --        --     --        37   --        r13_vt_touchup
R30    35d2378  reoc_part  Vt touch-up  +86.5   0         +4.3   0         0    5,152     r14_clean_rebuild
R31    95838f3  reoc_part  change ECO   --      --        --     --        37   --        r14_clean_rebuild
R32    7abff56  reoc_top   detail rte   +10.7   0         -10.0  0         0    --        r14_clean_rebuild
R32    39326b4  reoc_top   touch-up     +31.5   0         +3.3   0         0    3,244     r15_top_touchup_and_change_route
R33    eb70c5a  reoc_part  change ECO   --      --        --     --        335  --        r15_top_touchup_and_change_route
R34    eb70c5a  reoc_part  change ECO   +86.9   0         +5.0   0         0    5,156     r15_top_touchup_and_change_route
R35    4b07e58  reoc_top   touch-up     +30.1   0         +3.0   0         0    3,245     r15_top_touchup_and_change_route
R36    623d142  reoc_part  change ECO   +81.3   0         +4.7   0         0    5,157     r15_top_touchup_and_change_route
R37    66b39a8  reoc_top   touch-up     +30.8   0         +2.8   0         0    3,246     r16_crossing_skew_and_release
R37b   98f0fdc  reoc_top   touch-up     +30.8   0         +2.8   0         0    3,246     r16_crossing_skew_and_release
R38    98f0fdc  reoc_part  change ECO   +86.5   0         +4.3   0         0    5,157     r16_crossing_skew_and_release
R39    a5abde2  reoc_part  Vt touch-up  +86.5   0         +4.3   0         0    5,152     r17_release_runs
R39    a5abde2  reoc_part  change ECO   --      --        --     --        --   --        r17_release_runs
R40    a5abde2  reoc_part  Vt touch-up  +86.5   0         +4.3   0         0    5,152     r17_release_runs
R40    a5abde2  reoc_part  change ECO   +86.5   0         +4.3   0         0    5,157     r17_release_runs
R40    a5abde2  reoc_top   touch-up     +40.1   0         +3.4   0         0    --        r17_release_runs (2)
R41    db3d264  reoc_part  Vt touch-up  --      --        --     --        --   --        r17_release_runs
R42    f0dd901  reoc_part  Vt touch-up  +86.5   0         +4.3   0         0    5,152     r18_release_run_r42
R42    f0dd901  reoc_part  change ECO   +86.5   0         +4.3   0         0    5,157     r18_release_run_r42
R42    f0dd901  reoc_top   global rte   +8.2    0         +5.1   0         --   --        r18_release_run_r42
R42    f0dd901  reoc_top   route        --      --        --     --        0    --        r18_release_run_r42
R42    f0dd901  reoc_top   routed ECO   --      --        +5.0   --        --   --        r18_release_run_r42 (3)
R42    f0dd901  reoc_top   touch-up     +30.3   0         +4.8   0         0    --        r18_release_run_r42 (4)
R43    2ee6923  reoc_part  Vt touch-up  +86.5   0         +4.3   0         0    5,152     r19_release_run_r43 (5)
R43    2ee6923  reoc_part  change ECO   +86.5   0         +4.3   0         0    5,157     r19_release_run_r43
R43    2ee6923  reoc_top   global rte   +8.2    0         +5.1   0         --   --        r19_release_run_r43
R43    2ee6923  reoc_top   route        --      --        --     --        0    --        r19_release_run_r43
R43    2ee6923  reoc_top   routed ECO   +8.4    --        -1.3   --        0    --        r19_release_run_r43 (6)
R43    2ee6923  reoc_top   touch-up     +30.0   0         +3.4   0         0    --        r19_release_run_r43 (7)
R44    6675f08  reoc_part  routed ECO   +31.2   0         +3.3   0         0    5,232     r20_release_run_r44 (8)
R44    6675f08  reoc_part  Vt touch-up  +94.9   0         +3.2   0         0    5,170     r20_release_run_r44
R44    6675f08  reoc_part  change ECO   +94.6   0         +3.2   0         0    5,057     r20_release_run_r44 (9)
R44    6675f08  reoc_top   global rte   +30.2   0         +5.0   0         --   --        r20_release_run_r44
R44    6675f08  reoc_top   route        --      --        --     --        0    --        r20_release_run_r44
R44    6675f08  reoc_top   routed ECO   +35.4   --        +1.2   --        0    --        r20_release_run_r44 (6)
R44    6675f08  reoc_top   touch-up     +35.4   0         +3.8   0         0    3,135     r20_release_run_r44 (10)
R45    13fa27a  reoc_part  routed ECO   +114.1  0         -2.4   0         0    --        r21_release_run_r45 (11)
R45    13fa27a  reoc_part  Vt touch-up  +114.1  0         +8.8   0         0    5,201     r21_release_run_r45 (12)
R45    13fa27a  reoc_part  change ECO   +114.6  0         +9.0   0         0    --        r21_release_run_r45 (12)
R45    13fa27a  reoc_top   global rte   +30.3   0         +5.0   0         --   --        r21_release_run_r45
R45    13fa27a  reoc_top   touch-up     +40.6   0         +5.0   0         0    3,228     r21_release_run_r45 (12)
R46    89e74fc  reoc_top   routed ECO   +30.0   --        +2.9   --        0    --        r22_release_run_r46 (3)
R46    89e74fc  reoc_top   touch-up     +30.0   0         +5.4   0         0    3,235     r22_release_run_r46 (12)
=====  =======  =========  ===========  ======  ========  =====  ========  ===  ========  ================================

(1) from a global route of the placed database, run as a probe.

(2) sign-off figures (setup at SS, hold at FF); the flow's own timing
summary of R40's top was not read.

(3) hold at FF after the ECO's hold repair, before its detailed route,
from the ECO's log.

(4) the flow's final timing summary; the top's sign-off read setup
+30.3 ps at SS and hold +4.1 ps at FF, SIGNOFF PASS in both revisions.

(5) ``make signoff`` in a fresh clone of 2ee6923 with an empty build
folder, started at 03:49:33 UTC on R42's machine and ended with the
working session in the partition's routed ECO; started again in the
same folder in the next session (fast-forwarded to 9afa232, which
changes only this table), where it went on from that ECO.

(6) the routed ECO's timing after its detailed route, on the new
extraction, with the 18 ps hold uncertainty still at the partitions'
clock pins.

(7) the touch-up's own view (setup at SS, hold at FF); the flow's
post-route report read hold -3.1 ps at FF on 20 input-port paths, and
flat timing +3.4 ps on top paths (record, sections 2 and 3).

(8) the first layout of the new RTL, with the routed ECO's port-register
stages aimed at the latest port register (990 cells added or resized);
its sign-off failed on clocks, and the ECO was run again from the same
routed database with the stages aimed at the mean (the next row).

(9) revision B's sign-off figures; its partition fails the clock slew
limit at TT by 1.2 ps (record, section 3).

(10) the top's sign-off figures (setup at SS, hold at FF), SIGNOFF PASS;
the area is the flow's routed report.

(11) the routed ECO's own timing after its detailed route, on R44's
detailed route, after three trials of the split buffers (record,
section 2).

(12) sign-off figures (setup at SS, hold at FF), SIGNOFF PASS; the
area is the flow's routed report.

Runs R39 to R41 are whole ``make signoff`` runs in a fresh clone with an
empty build folder. R39 stopped in the top's layout with its machine,
R40 ran to the end with revision B's top sign-off and the hand-off run
again by hand after a fault of the script, and R41 had not finished
when the working session ended. R42 is a whole ``make signoff`` run as
well, cloned at 2746280 and fast-forwarded to f0dd901 during the
partition's layout, which that commit does not change. Its base top's
sign-off was ended by the out-of-memory killer beside revision B's,
and the session ended; its stages 3 and 4 were run again by hand in
the next session in the same folder, and every level of both
revisions gave SIGNOFF PASS. R43 is a whole ``make signoff`` run over
two invocations in the same folder, the first ended with its working
session; its partitions repeated R30 and R38 to the last digit, and its
top, which differs from R42's in the names of 755 hold buffers from
the clock-tree stage on, had not ended its sign-off when the session
landed its work.
R46 is a whole ``make signoff`` run in the working folder at 89e74fc,
with the partition's layout stages kept from R45 by their keys; its
first start, at c203c85, failed in the top's routed ECO and was stopped
(record, section 3).


2. Stage reached
================

The partition of run R30 (R27's flow rebuilt from an empty build folder)
gives SIGNOFF PASS, and release runs R40 and R42 repeated it to the last
digit. The top of release run R42, built by ``make signoff`` on the
partition's routed views, with delay stages on the partitions' clock
pins, the touch-up's margin on paths into them and 10 ps more hold
margin into them in its routed ECO, gives SIGNOFF PASS in both
revisions, and flat timing across the hierarchy meets setup and hold in
both; the crossing skew between the levels stays over its 30 ps. The
change-order ECO R38 (repeated in R40 and R42) keeps the wires of all
but 18 nets, routes to 0 markers and gives SIGNOFF PASS for revision
B's partition; revision B's top, R42's top with R38's views, gives
SIGNOFF PASS. Earlier change ECOs left markers with kept wires (R29,
R31, R33) or routed the whole partition again (R34, R36).
Release run R46, with the top's clock ECO set from the routed
partition's port-register arrivals, gives SIGNOFF PASS on both levels of
both revisions, and its crossing skew is 48.9 ps at SS and 44.5 ps at FF.
Figures from R10 on rest on extracted parasitics, and the SRAM paths rest
on typical-only views and are estimates.

3. RTL freeze
=============

RTL is frozen at commit c868e05. Runs R7 to R13 were built from the RTL of
commit 1c3071c, which differs from it only in the order of two declarations
in ``reoc_desc_bank.v``, proved equivalent by Yosys (270 of 270 equivalence
cells). At freeze the routed partition (R10) has 5,038.0 um2 of cell area
with taps (4,920.5 um2 without) and 7,022.4 um2 of macros, in a die of
249.534 x 93.96 um (23,446.2 um2) at 51.96% utilization; 52% exactly needs a
die of 249.347 x 93.96 um (23,428.7 um2). The top die is 282.96 x 847.8 um
(239,893 um2) with 11.88 um channels. Runs R14 on are built from the
RTL of the freeze commit.
