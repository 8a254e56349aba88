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

![placed partition](runs/img/reoc_part_placed.png)

The design is **not signed off**. Both levels are implemented at full size
through detailed placement. Clock trees, routing, GDS and the complete
`signoff run` have not been run yet, and every open item stands in
`signoff/pending`.

## Targets and results

Each figure names the run that produced it (runs/runs.rst) and the commit it ran on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clk_core at SS, setup | 943.3 ps, WNS >= 0 | +159 ps (placed partition, flow timing) | R2, 7ee27cc |
| Top, setup at SS | WNS >= 0 | +35 ps (placed top on placed-partition views, estimate) | R4, 7ee27cc |
| Hold at FF | >= 0 | partition -12 ps before the clock tree and hold repair | R2, 7ee27cc |
| Compile of a twelve-pattern slot | <= 799 cycles | 767 cycles (`bench_compile_cycles`) | bench workload, 4ee932f |
| Request to mask word | <= 9 cycles | 8 cycles (`bench_request_latency_cycles`) | bench workload, 4ee932f |
| Readout rate | >= 1.0 word per cycle per carrier | 1.000 (`bench_readout_words_per_cycle`) | bench workload, 4ee932f |
| Partition cells | about 27,000 | 25,154 synthesized, 24,579 placed | R1, R2, 7ee27cc |
| Top cells (own) | about 12,000 | 13,958 synthesized | R1, 7ee27cc |
| Partition utilization | 52% (routed) | 50.0% at placement; routed not yet measured | R2, 7ee27cc |
| Partition outline | about 3:1 | 249.5 x 94.0 um (2.66:1) | R1, R2, 7ee27cc |
| Top channels | <= 12 um | 11.88 um | R4, 7ee27cc |
| Routing layers | partition M6, top M7 | set in the flow; not yet routed | -- |
| SLVT share | <= 25% of cells | 0% at placement | R2, 7ee27cc |
| Static IR drop | 0.8% partition, 2.2% top | not yet run | -- |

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
`signoff run --only lock,design,bench,mutants` on both levels; the
four-state reset simulation and its fault case; the partition through
global placement with the flow's own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies) and
the floorplan and scan check with its fault case; the partition's views and
the top's synthesis; `signoff run --early` on both levels; and the scan
shift simulation of the placed partition.

Other targets: `make place-part`, `make place-top` (through detailed
placement), `make scan-part`, `make xcheck-part`, `make model-cases`.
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
self-checking testbench (twelve runs, all passing), mutants (30 of 30 and
20 of 20 caught at the top on the default draw; survivors at other draws
and at the partition are listed in runs/r05_bench_mutants.rst), coverage of the partition RTL (passed in a
complete partition run, which failed only on the missing routed database),
constraints by mode, and placement of both levels.

Open: clock trees, routing, GDS, hand-off views, the complete sign-off run
at both levels, coverage, IR drop, flat timing, and the change-order ECO.
