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

![routed partition](runs/img/reoc_part_routed.png)

The design is **not signed off**. Both levels are routed with no router
marker and have a GDS. The partition's complete `signoff run` (run R10)
leaves four items open: hold on shift paths, slew at the test-enable pins
of the cloned clock gates, clock slew at TT on 12 pins, and IR drop. A
second partition route (R12) repaired the first two through routing, but
has no sign-off run yet. The top (R13) misses setup by 3.7 ps and hold at
the partition pins by up to 40 ps at FF, flat timing misses the 30 ps
crossing skew by 74 ps, and the top's complete sign-off run has not been
run. Every open item stands in `signoff/pending`
with its figure.

RTL is frozen at commit c868e05, which differs from the RTL of runs R7 to
R12 (commit 1c3071c) only in the order of two declarations, proved
equivalent. A later RTL change needs a reason from a report, a review or
a failing test, written in its commit.

## Targets and results

Each figure names the run that produced it (runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup at SS | 943.3 ps, WNS >= 0 | +104.9 ps, extracted; sign-off +104.9 ps | R14 |
| Partition hold at SS, TT, FF | >= 0 | +17.4, +11.7 and -0.5 ps (flow SDC); sign-off -0.5 ps at FF on one SRAM write-data pin | R14 |
| Top setup at SS, hold at FF | >= 0 | -29.0 ps (13 endpoints), -18.8 ps (756 endpoints), on the R14 partition's routed views; after the routed ECO -12.6 ps (5 endpoints) and +2.7 ps, whose database lost the router's patches | R15, R17 |
| Compile of a twelve-pattern slot | <= 799 cycles | 767 cycles (`bench_compile_cycles`) | bench |
| Request to mask word | <= 9 cycles | 8 cycles (bench); 8 register stages in the routed netlists (`make measure-latency`) | bench, R14, R15 |
| Readout rate | >= 1.0 word per cycle per carrier | 1.000 (`bench_readout_words_per_cycle`) | bench |
| Partition cells | about 27,000 | 25,189 synthesized, 27,860 routed | R14 |
| Top cells (own) | about 12,000 | 18,310 routed, about 3,200 of them hold buffers | R15 |
| Partition utilization | 52% (routed) | 52.06% (`make measure-utilization`) | R14 |
| Partition outline | about 3:1 | 249.534 x 93.96 um, 23,446 um2 (2.66:1) | R14 |
| Partition clock insertion | <= 250 ps | 218.2 ps at SS (`make measure-clock`) | R14 |
| Skew on port paths | <= 30 ps | 23.4 ps over 273 port registers at SS; flat across the levels 56.3 ps at SS and 37.5 ps at FF (`make flat-timing`) | R14, R15 |
| Top channels | <= 12 um | 11.88 um; top die 282.96 x 847.8 um | R15 |
| Routing layers | partition M6, top M7 | partition to M6 and top to M7, 0 router markers each | R14, R15 |
| SLVT share | <= 25% of cells | 3.48% of the partition's, 0.02% of the top's, 3.22% of the design's 241,190 cells | R14, R15 |
| Static IR drop | 0.8% partition, 2.2% top | partition 1.44% VDD, 1.50% VSS; top 7.09% VDD, 8.51% VSS at the bumps | R14, R15 |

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

`make signoff` builds both levels from a clean checkout to GDS and
hand-off views, then runs `signoff run` on each level and the own checks:
scan shift and four-state simulations of the routed netlists, utilization,
SLVT share, channel widths, clock insertion and skew, request latency,
flat timing across the hierarchy, and the fault case of each. It takes
hours and runs outside CI. The partition is built to global route first.
The top then builds its tree and routes on the partition's views of that
stage (`make views-grt-part`, `build/reoc_part/views_grt`) while the
partition is routed and signed off. From its ECO stage on, the top reads
the routed partition's hand-off views (`build/reoc_part/handoff`) and
merges its GDS, and the top's sign-off reads those views too.
Its steps are also targets of their own: `make route-part`,
`make views-route-part`, `make route-top REOC_VIEWS=build/reoc_part/views_grt`,
`make handoff-top` (with the same `REOC_VIEWS`), `make measure`,
`make flat-timing`, `make scan-part`, `make xcheck-part`, `make model-cases`,
`make formal`. `ECO_TOP=1` runs the top's slew and hold repair on the
routed database (`flow/lib/eco_repair.tcl`).
`build/` holds every result and is not committed.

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

## Status

Closed: specification, RTL of both levels at full size (`LANES` = 6), the
self-checking testbench (twelve runs, all passing), coverage (100% of lines
and branches on both levels, in CI), constraints by mode, placement, clock
trees, routing and GDS of both levels, hand-off views of both, and a
complete sign-off run of each (partition R14, top R15), with flat timing
and the own checks on the routed databases.

Open: the items in `signoff/pending`. IR drop misses at both levels and
needs a new grid (denser M5 straps in the partition's mask channels,
wider M8 and M9 straps over the top). The partition has small slew, hold
and clock-slew misses, and the top misses setup and hold at the
partition pins and the crossing skew target flat across the levels. The
routed-database ECO of the top (`flow/lib/eco_repair.tcl`, `ECO_TOP=1`)
cleared hold in run R17, but wrote its database after extraction, which
dropped the router's patches; the script now writes it first and has not
been run again. Mutant survivors are listed in runs/r05_bench_mutants.rst,
and the change-order ECO is not written.
