# Erica-SAV

Erica-SAV is the RPKI and flowspec source-address filter of a peering line card's forwarding chip.
Each of its eight lanes takes a 72-bit header key, walks a route trie and a ROA trie in the same level
SRAMs, validates the covering route's origin against the ROAs and returns a 51-bit verdict with the
state and a flowspec action, 34 cycles after the header. The block is built on ASAP7 at 1.41 GHz as
four copies of one hardened pipe (`sav_pipe`) under a top level (`sav_top`) that holds the AXI4-Lite
port, the update journal and the packet counters.

![sav_pipe routed, release run r16](runs/images/r13_sav_pipe_route.png)

The routed partition of release run r16, drawn by `make pipe-route-picture` from its final DEF, which
equals r13's byte for byte (SHA-256 prefix 0c1b07863e2a4350), so the picture is r13's file.

## Targets

Release 1.1 is run r16: one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit c3f01f4, which rebuilt both levels and both revisions to GDS with timing views that carry the
block's own variation, and ran the sign-off of all four configurations and the project's own checks
to their end in 3 h 48 min. The revision's partition views had been written without that variation;
commit adff17a corrects them, and on the same build they were written again and the revision's top
was signed off again. Commit 6164102 rebuilt the top from floorplan to the same final DEF, and its
`make handoff` wrote the views of both revisions. Through the views the top reads its header inputs as
flat timing does, and its worst setup and hold are those of the header window (`runs/r16_release.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock 1.41 GHz, setup at SS, hold at FF | slack at least 0 | `sav_pipe` +40.5 / +12.6 ps; `sav_top` +6.5 / +1.4 ps, both on `hdr_valid[5]` into pipe 2 | r16 |
| the same, invalid-length revision | slack at least 0 | `sav_pipe` +40.5 / +12.5 ps; `sav_top` with the revision's corrected views +6.5 / +1.4 ps | r16 |
| flat timing across both levels, modes func and shift | slack at least 0 | func: setup at SS +3.5 ps, hold at FF +2.3 ps; shift: +691.7 / +2.3 ps | r16 |
| header inputs in flat timing | aim of +10 ps setup and +5 ps hold | not met: `hdr_valid[5]` +7.1 / +2.3 ps; cause and a fix under trial in r15 | r16, r15 |
| ports through the views against flat | none more than 2 ps better | none in modes func and shift; through the top's own view every input reads from 0.2 ps better to 7.1 ps worse, every output 22 to 87 ps worse | r16 |
| latency, header to verdict | at most 34 cycles, constant | 34 in every verdict | bench, r16 |
| throughput | 3.97 lookups per cycle (5.6 G/s) | 4.00 | bench run workload, r16 |
| partition utilization | 62% | 61.5% placed | check-floorplan, r16 |
| channels between partitions | at most 12 um | 10.26 um | check-floorplan, r16 |
| SLVT share | at most 35% of cells | 15.5% (partition), 24.6% (top), final, fill and tap cells left out | check-slvt, r16 |
| static IR drop | 0.5% partition, 2.5% top | 0.20% VDD, 0.22% VSS; 2.24% VDD, 2.23% VSS | r16 |
| clock pin slew at TT | at most 60 ps | 34.8 ps at the top | r16 |
| DRC beyond a stock block's | none | 0; 0 | r16 |
| ECO cells added or moved | at most 150 per partition | 14 added, 0 moved | r16 |
| ECO equivalent to its patched RTL | proved | proved | r16, `make equiv-eco` |
| sign-off | SIGNOFF PASS at both levels, both revisions | `sav_pipe`, `sav_pipe_eco` and `sav_top` PASS; both partitions also with `--release` on the r16 build; `sav_top_eco` SIGNOFF OPEN, frozen only, also on the corrected views | r16 |

The design is not signed off. Both partitions and the base top pass the whole sign-off, and flat
timing and every other own check pass. The revision's top stays open on frozen alone, which sign-off
1.6d refuses on a final layout equal to its start: the revision keeps the base top's database, and
`make check-eco-top` compares the two DEFs instead. In r16 the sign-off of `sav_pipe`, `sav_pipe_eco` and
`sav_top` found no specification lock beside the checkout and left the lock item not applicable; it
ran alone on the same checkout afterwards (`signoff run --only lock`) and passed for all three. The
header inputs miss the release's aim of +10 ps setup and +5 ps hold in flat timing: run r15 names the cause inside the partition and tries a fix that is not in this release.
Every open item stands in `signoff/pending` with its cause, and `runs/r16_release.rst` has the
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
| `make view-against-flat view-against-flat-shift` | every port of the top timed flat, through the partition's views and through the top's own view, in mode func and in mode shift |
| `make check-floorplan check-slvt check-route` | the floorplan and scan targets, the SLVT share, routed slack and router markers |
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the flow through detailed routing, the early sign-off, the own checks, equivalence, and the revision's bench, mutants, layout stage and equivalence |
