# REOC: resource-element occupancy compiler

REOC compiles, for each of eight 5G NR downlink component carriers, the slot
mask of resource elements that PDSCH must not use (rate-match patterns, ZP
and NZP CSI-RS, SSB, CORESET, LTE CRS, DMRS and PTRS), and returns it to the
RE demapper one 128-subcarrier word per request, with the word's free-RE
count and the DCI-selected rate-match groups applied. It is built in ASAP7
at 1.06 GHz as eight identical hardened partitions (`reoc_part`, one per
carrier, six SRAMs each) under a top level (`reoc_top`) that holds the APB
register file, the clock-domain crossings, the resets and the descriptor
distributor.

![routed partition, run R30](runs/img/reoc_part_routed.png)

## Release 1.0

Release 1.0 delivers both revisions of the block. Each level of each
revision has a whole `signoff run` with SIGNOFF PASS in release run
R42 (`make signoff` from a clean clone and an empty build folder,
commit f0dd901). The figures in `runs/signoff.csv` are R42's for the
tops, and R30's and R38's for the partitions, which R42 repeated to the
last digit.
Under the requirements the block is not signed off: `make signoff` has
not yet run to its end as one command with every step passing (R42's
last stages were run again by hand, below), and three of the project's
own checks miss their limits (below). The layout pictures are those of
the routed partition R30 (above, which R42 repeated to the last digit)
and the routed top R42 (`runs/img/reoc_top_routed.png`), and the
record of the release run is `runs/r18_release_run_r42.rst`.

| Level | Revision | Run | Layout commit | Sign-off | Setup at SS | Hold at FF | IR drop, worst rail |
|---|---|---|---|---|---|---|---|
| `reoc_part` | A | R30, R42 | 35d2378, f0dd901 | SIGNOFF PASS | +86.5 ps | +4.3 ps | 0.54% |
| `reoc_top` | A | R42 | f0dd901 | SIGNOFF PASS | +30.3 ps | +4.1 ps | 1.62% |
| `reoc_part` | B | R38, R42 | 98f0fdc, f0dd901 | SIGNOFF PASS | +86.5 ps | +4.3 ps | 0.53% |
| `reoc_top` | B | R42 | f0dd901 | SIGNOFF PASS | +30.3 ps | +4.1 ps | 1.61% |

Revision A is the base design. Its partition was rebuilt from an empty
build folder in R30, R40 and R42, each time to the same figures. Its top
is built by `make signoff` on the routed partition's hand-off views from
synthesis on. The top's routed ECO puts a delay on each partition's
clock pin, taken from the flat timing of an earlier top (R35), and
repairs hold on the paths into the partitions' pins to 10 ps more margin
than on the rest (`ECO_TOP_PIN_HOLD_MARGIN`), since flat timing reads
those paths up to 6 ps worse than the partition's Liberty view. Flat
timing across the hierarchy (`make flat-timing`, all eight copies with
their own SPEF) passes setup and hold in R42: setup +45.3 ps across the
pins and +30.3 ps on top paths at SS, hold +9.5 ps across the pins at
FF.

Revision B is the change order, which limits the rate-match override
to the scheduled PDSCH symbols. It is a patch set in `eco/` and an ECO
script on the routed partition (R38, repeated in R40 and R42): 47 cells
and one flop added, 156 cells added, moved or resized against a limit
of 200, the wires of all but 18 of the 29,826 routed nets kept, 0
router markers, and the result proved equivalent to the patched RTL by
the sign-off command. The top of revision B is R42's top database with
revision B's partition views and GDS in place of the base ones; its
flat timing passes setup (+48.4 ps across the pins) and hold (+6.6 ps
across the pins, against -3.0 in R40 before the hold margin).

Open at this release, each in `signoff/pending` with its figure and
cause: the crossing skew between the levels (worst register pair 48.2
ps at SS and 55.9 ps at FF against 30 in R42, after four attempts), the
partition's port-register skew (42.7 ps against 30, three attempts) and
the partition's aspect ratio (2.66:1 against about 3:1, kept because a
3:1 die of the same area lost 70 ps of setup).

R42 ran `make signoff` from a clean clone on a slower machine. Stages 1
and 2 (both partitions' layout and sign-off, and the top's layout) ran
in the command and passed. In stage 3, the base top's sign-off was
ended by the kernel's out-of-memory killer (its routing check held 14
GB, beside revision B's top sign-off and two own checks on a 47 GB
machine), and the working session ended. Stages 3 and 4 were run again
by hand in the same folder with the script's commands: both tops gave
SIGNOFF PASS, and every own step passed but the three listed misses.
The script now runs the two top sign-offs one after the other (commit
e1ca58f). The earlier release run R40 (commit a5abde2, record
`runs/r17_release_runs.rst`) had also needed revision B's top sign-off
and the hand-off run by hand, after a fault of the script (fixed in
db3d264). R42's top, built from the committed files by the command,
replaces the earlier top R37b in this release.

Release run R43 (`make signoff` from a clean clone of 2ee6923, record
`runs/r19_release_run_r43.rst`) ran on the same machine over two
working sessions: the first ended in the partition's routed ECO, and a
second `make signoff` in the same folder went on from there. The
partition and revision B's partition gave SIGNOFF PASS with R30's and
R38's figures to the last digit (the fourth time), and every own step
up to the top's sign-off passed but the listed misses. Its top did not
repeat R42's: the two databases are the same circuit at the same
places up to the global route, and differ only in the names of 755
hold buffers that the clock-tree stage inserts in another order from
run to run; the detailed router then takes another course (4,269
against 4,242 markers in its first pass). This is the likeliest cause
of the earlier difference between R40's top and R37b's as well. The
top's routed ECO still routes every signal net again: a trial with the
change ECO's kept-wire routing routed to 0 markers but left setup and
hold about 7 ps worse, and was not carried further.

RTL is frozen at commit c868e05, which differs from the RTL of runs R7 to
R12 (commit 1c3071c) only in the order of two declarations, proved
equivalent. A later RTL change needs a reason from a report, a review or
a failing test, written in its commit.

## Targets and results

Each figure names the run that produced it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup at SS | 943.3 ps, WNS >= 0 | +86.5 ps, sign-off (SIGNOFF PASS) | R30, R42 |
| Partition hold at SS, TT, FF | >= 0 | sign-off: +16.9, +10.1 and +4.3 ps in both modes after the threshold-voltage touch-up (-0.2 ps at FF in R22) | R27, R30 |
| Top setup at SS, hold at FF | >= 0 | sign-off: setup +30.3 ps, hold +4.1 ps (SIGNOFF PASS, both revisions) | R42 |
| Flat timing across the levels | >= 0 | revision A: setup +87.1 ps inside, +45.3 ps across the pins, +30.3 ps on top paths at SS; hold +4.3, +9.5 and +4.8 ps at FF (`make flat-timing`, eight partition copies with their own SPEF). Revision B: setup +86.4, +48.4 and +30.3 ps; hold +4.3, +6.6 and +4.8 ps (R40: -3.0 ps across the pins) | R42 |
| Compile of a twelve-pattern slot | <= 799 cycles | 767 cycles (`bench_compile_cycles`) | bench |
| Request to mask word | <= 9 cycles | 8 cycles (bench); 8 register stages in the routed netlists of both revisions (`make measure-latency`) | bench, R42 |
| Readout rate | >= 1.0 word per cycle per carrier | 1.000 (`bench_readout_words_per_cycle`) | bench |
| Partition cells | about 27,000 | 25,189 synthesized, 29,130 routed (29,177 in revision B) | R30, R38 |
| Top cells (own) | about 12,000 | 20,293 routed (flow report), 13,961 synthesized; 382 hold buffers in the routed ECO | R42 |
| Partition utilization | 52% (routed) | 52.45% (sign-off) | R30 |
| Partition outline | about 3:1 | 249.534 x 93.96 um, 23,446 um2 (2.66:1); a 3:1 trial lost 70 ps of setup | R18, R19 |
| Partition clock insertion | <= 250 ps | 248.6 ps to the latest sink at SS (`make measure-clock`) | R30 |
| Skew on port paths | <= 30 ps | 42.7 ps over 269 port registers at SS (`make measure-clock`; 59.8 ps in R18); flat across the levels 48.2 ps at SS and 55.9 ps at FF (46.3 and 59.0 in revision B; 82.0 and 44.3 in R35) | R30, R42 |
| Top channels | <= 12 um | 11.88 um (`make measure-channels`); top die 282.96 x 847.8 um | R42 |
| Routing layers | partition M6, top M7 | partition to M6 and top to M7, 0 router markers each | R30, R38, R42 |
| SLVT share | <= 25% of cells | 2.99% of the design's cells (`make measure-slvt`) | R42 |
| Static IR drop | 0.8% partition, 2.2% top | partition 0.54% on the worst rail (sign-off); top 0.98% VDD, 1.62% VSS (sign-off; 1.61% VSS in revision B) | R30, R42 |

## Running

The project needs the tools of its machine image: Yosys, OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command
`signoff`, which is the project's sign-off and the only source of a
sign-off verdict.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in two parallel streams: the reference model's tests and a check
that the committed replay cases equal a fresh run of their generator;
`signoff run --only lock,design,bench,mutants,coverage` on both levels; the
four-state reset simulation and its fault case; the partition through
global placement with the flow's own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies) and
the floorplan and scan check with its fault case; the partition's views and
the top's synthesis; `signoff run --early` on both levels; and the scan
shift simulation of the placed partition.

`make signoff` (`scripts/signoff.sh`) builds both levels of both
revisions from a clean checkout to GDS and hand-off views, then runs
`signoff run` on each level and the own checks: scan shift and
four-state simulations of the routed netlists, utilization, SLVT share,
channel widths, clock insertion and skew, request latency, flat timing
across the hierarchy, and the fault case of each; for revision B the
change ECO on the routed base partition, its count and equivalence,
both levels' sign-off, flat timing, request latency and scan shift. It
runs outside CI. Once the partition is routed, its sign-off, revision
B's partition and the partition-only checks run beside the top's
layout; once the top is routed, the checks across the levels run
beside the base top's sign-off, and revision B's top sign-off starts
beside it when they have ended (each sign-off's routing check holds
about 14 GB; in R42 on a 47 GB machine the base top's was ended by the
out-of-memory killer with revision B's and two checks beside it, while
the two sign-off runs alone side by side passed); each step prints the
time it ended. In R40 the stages took 71 min
(partition layout), 65 min (top layout, beside 63 min of partition
steps) and 49 min (the top's sign-off beside the checks), about 3 h 10
min on that machine. On a slower machine (R42) the partition's layout
alone took 2 h 48 min, the command reached the end of the top's layout
after 5 h 34 min, and the two top sign-offs took 2 h 35 min partly
side by side, so the whole command takes 8 h 30 min to 9 h there,
longer than a working session; in R43 on the same machine the top's
layout alone took 3 h 02 min. The script now starts revision B's top
sign-off beside the base top's once the own checks have ended, which
on R43's times brings the command to about 8 h 15 min on that machine
(9 h 15 min with the two one after the other); the new order has not
yet run. Every
layout stage is kept by the content of its inputs, so a second `make
signoff` in the same folder redoes only what changed or did not end.

The partition is routed, repaired on its routed database
(`flow/lib/eco_repair.tcl` with `flow/reoc_part/eco_clock.tcl`; `ECO_HOLD=0`
skips it), touched up for its last hold endpoints with no wire changed
(`flow/lib/touchup.tcl`), and its hand-off is written. The top is then
built on those views from its synthesis on, and its sign-off reads the
same views. The top's routed ECO (`ECO_TOP=1`, the default) puts
repeaters on long nets and delay stages on the partitions' clock pins
(`flow/reoc_top/eco_slew.tcl`, `flow/reoc_top/eco_clock_pins.tcl`),
repairs hold on paths into partition pins to 10 ps more margin than
the rest (`ECO_TOP_PIN_HOLD_MARGIN`, a larger hold uncertainty at the
partitions' clock pins that only the flow reads), and
its touch-up holds paths into partition pins to 50 ps more setup than
the others (`TOUCHUP_SETUP_PIN_MARGIN`). The steps are also targets of
their own: `make route-part`, `make views-route-part`, `make handoff-top
REOC_VIEWS=build/reoc_part/handoff`, `make measure`, `make flat-timing`,
`make scan-part`, `make xcheck-part`, `make model-cases`, `make formal`.
`make ir-estimate-top` gives the drop of the top's floorplan grid with
the partitions' power alone, for comparing grids.

The change order (revision B) is a set of patches in `eco/`: the RTL
(`eco/reoc_part_rtl.patch`), the reference model and testbench
(`eco/reoc_bench_revb.patch`) and the designs' bench sections
(`eco/reoc_designs_revb.patch`). `make revb-tree` applies them to a copy
of the tree in `build/revb/tree`, and `make revb-bench` runs the
testbench, coverage and mutants of revision B on both levels. `make
revb-eco` runs the ECO script `eco/reoc_part_eco.tcl` on the routed
partition. By default (`REVB_ECO_WIRES=special`) every net that the ECO
does not change keeps its wire: it is held as special wires while the
changed nets are routed (`eco/keep_wires.tcl`). `REVB_ECO_WIRES=all`
routes every signal net again. `make revb-eco-equiv` proves the result
against the patched RTL with the sign-off command, `make revb-views-part`
and `make revb-views-top` write the views of revision B, and `make
revb-signoff-part` and `make revb-signoff-top` run its sign-off from the
revision B tree.

`make handoff` collects, after the whole sign-off run of each level, the
hand-off views of both levels in both revisions. `build/` holds every
result and is not committed. The following table gives the files of
each folder `build/handoff/REV/LEVEL`, where REV is `reva` or `revb` and
LEVEL is `reoc_part` or `reoc_top`.

| File | Contents |
|---|---|
| `LEVEL.gds` | layout; the top's holds its partitions |
| `LEVEL.lef` | abstract with pins, blockages and supply pins |
| `LEVEL_SS.lib`, `_TT.lib`, `_FF.lib` | timing view, one corner a session |
| `LEVEL.v` | routed netlist |
| `LEVEL_SS.spef`, `_TT.spef`, `_FF.spef` | extracted parasitics |
| `LEVEL.func.sdc`, `.shift.sdc`, `.ports.sdc` | constraints by mode and the port budgets |
| `LEVEL_port_clock_SS.txt`, `_TT`, `_FF` | mean clock arrival at the port registers |
| `reports/setup_func_SS.rpt`, `setup_shift_SS.rpt` | setup at SS of both modes, from the sign-off run |
| `reports/hold_func_FF.rpt`, `hold_shift_FF.rpt` | hold at FF of both modes, from the sign-off run |
| `reports/ir_VDD.rpt`, `ir_VSS.rpt` | static IR drop of each rail, from the sign-off run |
| `reports/signoff.json` | the sign-off run's report with its verdict |

The hand-off of release 1.0 was collected by `make handoff` from the
sign-off runs of release run R42 (both levels of both revisions), whose
figures are in `runs/signoff.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | Verilog: `part/`, `top/` and `common/` wrappers |
| `tb/` | top-level testbench and its reference model package |
| `model/` | Python reference model and the replay case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks for each level, own check targets |
| `scripts/` | own checks: floorplan, four-state, scan shift, CI driver |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, run records, layout pictures |
| `tests/` | simulation models of the kit's macros, test cases |
