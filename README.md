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

![routed partition, run R45](runs/img/reoc_part_routed.png)

## Release state

Release run R46 (`make signoff` with `REOC_RECORD=1`, commit 89e74fc,
record `runs/r22_release_run_r46.rst`) gives SIGNOFF PASS on both levels
of both revisions. The design is not signed off, because three own checks
miss (below). It follows R45 with the top's routed clock ECO choosing the
delay stages on the partitions' clock pins, and on top registers across
the pins, from the routed partition's port-register arrivals and the
top's extraction, in place of fixed counts. The partition's layout
stages, R45's, were kept by the content of their inputs (the layout of
commit 13fa27a); its hand-off views were written again with the new
port-register lists. The top's layout from its routed ECO on, and every
sign-off and own check, ran in the command. The figures in
`runs/signoff.csv` are R46's.

| Level | Revision | Sign-off | Setup at SS | Hold at FF | IR drop, worst rail |
|---|---|---|---|---|---|
| `reoc_part` | A | SIGNOFF PASS | +114.1 ps | +8.8 ps | 0.69% |
| `reoc_top` | A | SIGNOFF PASS | +30.0 ps | +5.4 ps | 0.62% |
| `reoc_part` | B | SIGNOFF PASS | +114.6 ps | +9.0 ps | 0.58% |
| `reoc_top` | B | SIGNOFF PASS | +30.0 ps | +5.4 ps | 0.61% |

Revision A is the base design. Revision B is the change order, which
limits the rate-match override to the scheduled PDSCH symbols: a patch
set in `eco/` and an ECO script on the routed base partition. Its ECO,
run in R45 and kept by its keys in R46, added 48 cells and one flop (104
cells added, moved or resized with fill, against a limit of 200), kept
the wires of all but 47 of the 30,304 routed nets and was proved
equivalent to the patched RTL in R46. Its top is R46's top database with
revision B's partition views.

Open, each in `signoff/pending` with its figure and cause, all own
checks: the crossing skew between the levels (48.9 ps at SS and 44.5 ps
at FF against 30; R45 63.4 and 67.0 ps, the figures listed before R44
48.2 and 55.9 ps, so SS stays 0.7 ps over its listed figure), the
partition's port-register spread (37.6 ps against 30; its clock
insertion, 239.0 ps, meets 250) and the partition's aspect ratio (2.66:1
against about 3:1). Release 1.0 (commit 9c2a9c5) was the
earlier RTL's layout (runs R30, R38 and R42).

The RTL was frozen at commit c868e05. Commits 814806c (a strobe one
cycle before a compile ends) and 8a4b191 (the APB handshake across a
short core reset and during presetn) are the only RTL changes since,
each with its failing case in its commit message and in the testbench.

## Targets and results

Each figure names the run that produced it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup at SS | 943.3 ps, WNS >= 0 | +114.1 ps, sign-off (SIGNOFF PASS); revision B +114.6 ps | R46 |
| Partition hold at SS, TT, FF | >= 0 | sign-off: +19.4, +13.9 and +8.8 ps in both modes (the threshold-voltage touch-up swapped no cell) | R46 |
| Top setup at SS, hold at FF | >= 0 | sign-off: setup +30.0 ps, hold +5.4 ps; revision B +30.0 ps and +5.4 ps (SIGNOFF PASS in both revisions) | R46 |
| Flat timing across the levels | >= 0 | revision A: setup +114.1 ps inside, +24.0 ps across the pins, +30.0 ps on top paths at SS; hold +8.9, +5.3 and +5.4 ps at FF (`make flat-timing`, eight partition copies with their own SPEF, SRAMs derated by 10%). Revision B: setup +114.6, +33.2 and +30.0 ps; hold +9.0, +5.3 and +5.4 ps | R46 |
| Compile of a twelve-pattern slot | <= 799 cycles | 767 cycles (`bench_compile_cycles`) | bench |
| Request to mask word | <= 9 cycles | 8 cycles (bench); 8 register stages in the routed netlists of both revisions (`make measure-latency`) | bench, R46 |
| Readout rate | >= 1.0 word per cycle per carrier | 1.000 (`bench_readout_words_per_cycle`) | bench |
| Partition cells | about 27,000 | 25,255 synthesized, 29,614 routed (25,296 synthesized in revision B) | R45 |
| Top cells (own) | about 12,000 | 13,988 synthesized, 20,137 routed (flow report); 604 cells added or resized in the routed ECO | R46 |
| Partition utilization | 52% (routed) | 52.66% (`make measure-utilization`) | R46 |
| Partition outline | about 3:1 | 249.534 x 93.96 um, 23,446 um2 (2.66:1); a 3:1 trial lost 70 ps of setup | R18, R19 |
| Partition clock insertion | <= 250 ps | 239.0 ps to the latest sink at SS (`make measure-clock`; R44 278.6 ps) | R46 |
| Skew on port paths | <= 30 ps | 37.6 ps over 273 port registers at SS (`make measure-clock`; R44 62.8 ps, the earlier RTL's layout R30 42.7 ps; sign-off's own window of 47.2 ps about the mean passes at 39.3 ps); flat across the levels 48.9 ps at SS and 44.5 ps at FF in both revisions (R45 63.4 and 67.0 ps; listed before R44 48.2 and 55.9 ps), not met | R46 |
| Top channels | <= 12 um | 11.88 um (`make measure-channels`); top die 282.96 x 847.8 um | R46 |
| Routing layers | partition M6, top M7, supply pins included | partition signals and supply to M6, top signals to M7 and its supply pins on M7 straps (no M8 or M9), 0 router markers each | R46 |
| SLVT share | <= 25% of cells | 3.07% of the design's cells (`make measure-slvt`) | R46 |
| Static IR drop | 0.8% partition, 2.2% top | partition 0.69% on the worst rail (0.58% in revision B); top 0.62% on VSS and 0.45% on VDD (0.61% and 0.45% in revision B), each rail fed over its M7 pins (sign-off) | R46 |

## Running

The project needs the tools of its machine image: Yosys, OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command
`signoff`, which is the project's sign-off and the only source of a
sign-off verdict.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, in three parallel streams: the reference model's tests and a
check that the committed replay cases equal a fresh run of their
generator; `signoff run --only lock,design,bench,mutants,coverage` on
both levels; the four-state reset simulation and its fault case; the
partition through global placement with the flow's own checks
(unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies) and the floorplan and scan check with its
fault case; the partition's views and the top's synthesis; `signoff run
--early` on both levels; the scan shift simulation of the placed
partition; and revision B's patched tree (`make revb-tree`, which fails
on a patch that does not apply with no fuzz) with its `lock, design,
bench, mutants, coverage` run on both levels.

`make signoff` (`scripts/signoff.sh`) builds both levels of both
revisions from a clean checkout to GDS and hand-off views, then runs
`signoff run` on each level and the own checks: scan shift and
four-state simulations of the routed netlists, utilization, SLVT share,
channel widths, clock insertion and skew, request latency, flat timing
across the hierarchy, the formal proofs, and the fault case of each; for
revision B the change ECO on the routed base partition, its count and
equivalence, both levels' sign-off, flat timing, request latency and
scan shift; and last, the hand-off SDC of both revisions read alone
outside the repository (`make check-handoff-sdc`, with its fault case).
It runs outside CI. With `REOC_RECORD=1`, used after a new layout, each
level first writes its figures to `runs/signoff.csv` in a short sign-off
run (placement, routing, power and slack) ahead of the whole one;
revision B's partition writes them in its whole run, since its goal
`eco_cells_changed` comes only from a whole run.
Once the partition is routed, its sign-off, revision B's partition and
the partition-only checks run beside the top's layout; once the top is
routed, the checks across the levels run beside the base top's
sign-off, and revision B's top sign-off starts beside it when they have
ended. Each step prints the time it ended. In R46 the partition's
layout was kept from R45 by its keys; in the command the top's layout,
from its routed ECO on, took 39 min beside the partition steps,
and the whole command 2 h 54 min. Every layout stage is kept by the content of its
inputs, so a second `make signoff` in the same folder redoes only what
changed or did not end. The stage keys hold absolute paths, so a build
folder must not be reached through another path (a link) by a second
make: a build made so in R44 rewrote the partition's keys, and the next
make rebuilt the partition from its floorplan.

The partition is routed, repaired on its routed database
(`flow/lib/eco_repair.tcl` with `flow/reoc_part/eco_clock.tcl`; `ECO_HOLD=0`
skips it), touched up for its last hold endpoints with no wire changed
(`flow/lib/touchup.tcl`), and its hand-off is written. The top is then
built on those views from its synthesis on, and its sign-off reads the
same views. The top's routed ECO (`ECO_TOP=1`, the default) puts
repeaters on long nets and delay stages on the partitions' clock pins
and on top registers across the pins, chosen from the routed
partition's port-register arrivals (`reoc_part_port_registers_*.txt`
beside its views) and the top's extraction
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
| `LEVEL_SS.func.sdc`, `_SS.shift.sdc`, and the same for TT and FF | constraints of each mode and corner, self-contained, with the port budgets resolved |
| `LEVEL_port_clock_SS.txt`, `_TT`, `_FF` | mean clock arrival at the port registers |
| `reports/setup_func_SS.rpt`, `setup_shift_SS.rpt` | setup at SS of both modes, from the sign-off run |
| `reports/hold_func_FF.rpt`, `hold_shift_FF.rpt` | hold at FF of both modes, from the sign-off run |
| `reports/ir_VDD.rpt`, `ir_VSS.rpt` | static IR drop of each rail, from the sign-off run |
| `reports/signoff.json` | the sign-off run's report with its verdict |

The hand-off is collected by `make handoff` from the sign-off runs of
release run R46 (both levels of both revisions), whose figures are in
`runs/signoff.csv`. Each SDC file is written from the repository's mode
file on the routed database of its level and corner
(`flow/lib/write_handoff_sdc.tcl`): the sourced files are inlined, and
each port budget names the register clock pin that sign-off's
mean-arrival reference finds at that corner.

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
