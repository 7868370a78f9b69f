# Erica-SAV

Erica-SAV is the RPKI and flowspec source-address filter of a peering line card's forwarding chip.
Each of its eight lanes takes a 72-bit header key, walks a route trie and a ROA trie in the same level
SRAMs, validates the covering route's origin against the ROAs and returns a 51-bit verdict with the
state and a flowspec action, 34 cycles after the header. The block is built on ASAP7 at 1.41 GHz as
four copies of one hardened pipe (`sav_pipe`) under a top level (`sav_top`) that holds the AXI4-Lite
port, the update journal and the packet counters.

![sav_pipe routed, release run r13](runs/images/r13_sav_pipe_route.png)

The routed partition of release run r13, drawn by `make pipe-route-picture` from its final DEF.

## Targets

Release 1.0 is run r13: one `make signoff` on a clean checkout of commit eef661b, which rebuilt both
levels and both revisions to GDS and ran the sign-off of all four configurations and the project's own
checks to their end in 3 h 29 min. Its figures equal those of r12.

| target | specification | measured | run |
|---|---|---|---|
| core clock 1.41 GHz, setup at SS, hold at FF | slack at least 0 | `sav_pipe` +40.5 / +12.6 ps; `sav_top` +22.1 / +2.6 ps | r13 |
| the same, invalid-length revision | slack at least 0 | `sav_pipe` +40.5 / +12.5 ps; `sav_top` with the revision's views +22.1 / +2.6 ps | r13 |
| flat timing across both levels | slack at least 0 | setup at SS +6.7 ps, hold at FF +2.6 ps | r13 |
| latency, header to verdict | at most 34 cycles, constant | 34 in every verdict | bench, r13 |
| throughput | 3.97 lookups per cycle (5.6 G/s) | 4.00 | bench run workload, r13 |
| partition utilization | 62% | 61.5% placed | check-floorplan, r13 |
| channels between partitions | at most 12 um | 10.26 um | check-floorplan, r13 |
| SLVT share | at most 35% of cells | 15.5% (partition), 27.3% (top), final, fill and tap cells left out | check-slvt, r13 |
| static IR drop | 0.5% partition, 2.5% top | 0.20% VDD, 0.22% VSS; 2.40% VDD, 2.23% VSS | r13 |
| clock pin slew at TT | at most 60 ps | 33.0 ps at the top | r13 |
| DRC beyond a stock block's | none | 0; 0 | r13 |
| ECO cells added or moved | at most 150 per partition | 14 added, 0 moved | r13 |
| ECO equivalent to its patched RTL | proved | proved | r13, `make equiv-eco` |
| sign-off | SIGNOFF PASS at both levels, both revisions | `sav_pipe`, `sav_pipe_eco` and `sav_top` PASS, each also with `--release` on the r13 build; `sav_top_eco` SIGNOFF OPEN, frozen only | r13 |

The design is not signed off. Both partitions and the base top pass the whole sign-off, and flat
timing and every other own check pass. The revision's top stays open on frozen alone, which sign-off
1.6d refuses on a final layout equal to its start: the revision keeps the base top's database, and
`make check-eco-top` compares the two DEFs instead. `signoff run --release` passed for both partitions and
for `sav_top`. Every open item stands in `signoff/pending` with its cause, and `runs/r13_release.rst` has the
release run.

The RTL is frozen at commit fb27ef7. The invalid-length revision is a patch in `eco/` that make
applies to a copy (`eco/README.rst`).

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface (ports, registers, formats, timing), design review, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tests/cases/` | reference model and the cases it generates for the testbench, bad inputs of the own checks |
| `tb/` | self-checking top-level testbench, the scan shift and four-state benches, macro models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and abstract scripts |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks: floorplan and scan targets, SLVT share, routed slack and markers, scan shift, four-state, flat timing |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | run table, run records and the recorded sign-off figures |

## Building

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Python 3 and the four
tools named in `tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`. Results go to `build/`.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make gds` | both levels from synthesis to GDS, with the partition's abstract |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels in `build/handoff`, and of the invalid-length revision in `build/handoff/revision` |
| `make signoff` | the whole sign-off of both levels and both revisions, and the project's own scripts |
| `make scan-shift xcheck flat-timing equiv` | scan shift, four-state check, flat timing and equivalence |
| `make check-floorplan check-slvt check-route` | the floorplan and scan targets, the SLVT share, routed slack and router markers |
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the flow through detailed routing, the early sign-off, the own checks, equivalence, and the revision's bench, mutants, layout stage and equivalence |
