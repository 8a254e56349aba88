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
revision has a whole `signoff run` with SIGNOFF PASS, its figures
recorded in `runs/signoff.csv`. Under the requirements the block is
not signed off: `make signoff` has not yet run to its end as one
command with every step passing, and three of the project's own checks
miss their limits (below). The layout pictures are those of the routed
partition R30 (above) and the routed top R37b
(`runs/img/reoc_top_routed.png`), and the record of the release's runs is
`runs/r16_crossing_skew_and_release.rst`.

| Level | Revision | Run | Layout commit | Sign-off | Setup at SS | Hold at FF | IR drop, worst rail |
|---|---|---|---|---|---|---|---|
| `reoc_part` | A | R30 | 35d2378 | SIGNOFF PASS | +86.5 ps | +4.3 ps | 0.54% |
| `reoc_top` | A | R37b | 98f0fdc | SIGNOFF PASS | +30.8 ps | +3.8 ps | 1.62% |
| `reoc_part` | B | R38 | 98f0fdc | SIGNOFF PASS | +86.5 ps | +4.3 ps | 0.53% |
| `reoc_top` | B | R37b with R38 | 98f0fdc | SIGNOFF PASS | +30.8 ps | +3.8 ps | 1.61% |

Revision A is the base design. Its partition R30 was rebuilt from an
empty build folder and repeats R27 stage by stage. Its top R37b is built
on R30's routed views from synthesis on, and its routed ECO puts a delay
on each partition's clock pin, taken from the flat timing of the
previous top (R35), so that flat timing across the hierarchy passes:
setup +25.4 ps across the partition pins at SS and hold +6.0 ps at FF,
with all eight copies of R30 and their own SPEF (`make flat-timing`).

Revision B is the change order, which limits the rate-match override
to the scheduled PDSCH symbols. It is a patch set in `eco/` and an ECO
script on the routed R30 partition (R38): 47 cells and one flop added,
156 cells added, moved or resized against a limit of 200, the wires of
all but 18 of the 29,826 routed nets kept, 0 router markers, and the
result proved equivalent to the patched RTL by the sign-off command.
The top of revision B is the R37b database with R38's views and GDS in
place of R30's.

Open at this release, each in `signoff/pending` with its figure and
cause: the crossing skew between the levels (worst register pair 54.6 ps
at SS and 47.5 ps at FF against 30, after four attempts), the
partition's port-register skew (42.7 ps against 30, three attempts) and
the partition's aspect ratio (2.66:1 against about 3:1, kept because a
3:1 die of the same area lost 70 ps of setup).

`make signoff` was run from a clean clone and an empty build folder as
R40 (commit a5abde2, record `runs/r17_release_runs.rst`): every level
of both revisions was built again and gave SIGNOFF PASS, but revision
B's top sign-off and the hand-off had to be run again by hand, because
the script then let revision B's top target rebuild the base top
(fixed in db3d264). Its own checks missed the port-register skew, the
crossing skew of both revisions and, new in that run, revision B's flat
hold across the pins (-3.0 ps at FF on two request paths into partition
7). The partition repeated R30 to the last digit; the top built from the
committed files did not repeat R37b (sign-off setup +40.1 ps against
+30.8, hold +3.4 ps against +3.8), and the cause is not found. A run of
the fixed script (R41) had not ended when the working session did.
R42 (record `runs/r18_release_run_r42.rst`) ran `make signoff` again
from a clean clone on a slower machine, with the top's routed ECO now
holding the paths into the partitions' pins to 10 ps more hold margin
than the rest (commit f0dd901, first attempt on revision B's flat
hold): the partition and revision B's partition repeated R30 and R38 to
the last digit with SIGNOFF PASS, and the top's ECO put in 382 hold
buffers (451 cells new or resized). Flat timing run by hand on that top
gave hold across the pins +9.5 ps (revision A) and +6.6 ps (revision B)
at FF, against +0.2 and -3.0 in R40; the run ended with the working
session before the top's sign-off, so that top has no sign-off yet. The top's routed ECO still routes every signal net again:
a trial with the change ECO's kept-wire routing routed to 0 markers but
left setup and hold about 7 ps worse, and was not carried further.

RTL is frozen at commit c868e05, which differs from the RTL of runs R7 to
R12 (commit 1c3071c) only in the order of two declarations, proved
equivalent. A later RTL change needs a reason from a report, a review or
a failing test, written in its commit.

## Targets and results

Each figure names the run that produced it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup at SS | 943.3 ps, WNS >= 0 | +86.5 ps, sign-off (SIGNOFF PASS) | R30 |
| Partition hold at SS, TT, FF | >= 0 | sign-off: +16.9, +10.1 and +4.3 ps in both modes after the threshold-voltage touch-up (-0.2 ps at FF in R22) | R27, R30 |
| Top setup at SS, hold at FF | >= 0 | sign-off: setup +30.8 ps, hold +3.8 ps (SIGNOFF PASS) | R37b |
| Flat timing across the levels | >= 0 | setup +87.3 ps inside, +25.4 ps across the pins, +30.8 ps on top paths at SS; hold +4.3, +6.0 and +3.8 ps at FF (`make flat-timing`, eight copies of R30). Release run: revision A setup +28.6 and hold +0.2 ps across the pins; revision B hold -3.0 ps across the pins, FAIL | R37b, R40 |
| Compile of a twelve-pattern slot | <= 799 cycles | 767 cycles (`bench_compile_cycles`) | bench |
| Request to mask word | <= 9 cycles | 8 cycles (bench); 8 register stages in the routed netlists of both revisions (`make measure-latency`) | bench, R37b, R38 |
| Readout rate | >= 1.0 word per cycle per carrier | 1.000 (`bench_readout_words_per_cycle`) | bench |
| Partition cells | about 27,000 | 25,189 synthesized, 29,130 routed (29,177 in revision B) | R30, R38 |
| Top cells (own) | about 12,000 | 20,173 routed (flow report) | R37b |
| Partition utilization | 52% (routed) | 52.45% (sign-off) | R30 |
| Partition outline | about 3:1 | 249.534 x 93.96 um, 23,446 um2 (2.66:1); a 3:1 trial lost 70 ps of setup | R18, R19 |
| Partition clock insertion | <= 250 ps | 248.6 ps to the latest sink at SS (`make measure-clock`) | R30 |
| Skew on port paths | <= 30 ps | 42.7 ps over 269 port registers at SS (`make measure-clock`; 59.8 ps in R18); flat across the levels 54.6 ps at SS and 47.5 ps at FF (82.0 and 44.3 in R35) | R30, R37b |
| Top channels | <= 12 um | 11.88 um (`make measure-channels`); top die 282.96 x 847.8 um | R37b |
| Routing layers | partition M6, top M7 | partition to M6 and top to M7, 0 router markers each | R30, R37b, R38 |
| SLVT share | <= 25% of cells | 2.99% of the design's cells (`make measure-slvt`) | R30, R37 |
| Static IR drop | 0.8% partition, 2.2% top | partition 0.54% on the worst rail (sign-off); top 0.98% VDD, 1.62% VSS (sign-off) | R30, R37b |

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
beside the two top sign-off runs, which go one after the other (side
by side, each one's routing check holds about 14 GB, and in R42 on a
47 GB machine the base top's was ended by the out-of-memory killer);
each step prints the time it ended. In R40 the stages took 71 min (partition layout), 65 min
(top layout, beside 63 min of partition steps) and 49 min (the top's
sign-off beside the checks), about 3 h 10 min on that machine; on
slower machines the partition's layout alone took 2 h 33 min (R39) and
2 h 48 min (R42), and the whole command about nine hours, longer than a
working session. Every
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
sign-off runs of R30 and R37b (revision A) and of R38 and R37b with R38's
views (revision B), whose figures are in `runs/signoff.csv`.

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
