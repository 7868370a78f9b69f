# Erica-SAV

Erica-SAV is the RPKI and flowspec source-address filter of a peering line card's forwarding chip.
Each of its eight lanes takes a 72-bit header key, walks a route trie and a ROA trie in the same level
SRAMs, validates the covering route's origin against the ROAs and returns a 51-bit verdict with the
state and a flowspec action, 34 cycles after the header. The block is built on ASAP7 at 1.41 GHz as
four copies of one hardened pipe (`sav_pipe`) under a top level (`sav_top`) that holds the AXI4-Lite
port, the update journal and the packet counters.

![sav_pipe routed, release runs r17 and r18](runs/images/r17_sav_pipe_route.png)

The routed partition of release runs r17 and r18 (the same DEF), drawn by `make pipe-route-picture`
from its final DEF.

## Targets

Release 1.3 is run r18: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit
f6102ba, which buffers the top's long input port nets next to their ports in the top's timing ECO
stage. It rebuilt both levels and both revisions to GDS, and ran the four sign-offs and the
project's own checks (`runs/r18_release.rst`). Both partitions also pass with `--release` on that
build. The partition's layout is the one of r17. Figures that end at an SRAM or register file rest
on their typical-only views and are estimates, marked (est.) below.

| target | specification | measured | run |
|---|---|---|---|
| core clock 1.41 GHz, setup at SS, hold at FF | slack at least 0 | `sav_pipe` +11.3 ps (est., an SRAM write-data pin) / +10.3 ps; `sav_top` +3.2 ps (`hdr_key[486]` into pipe 3) / +2.0 ps (`hdr_valid[6]` into pipe 3), the header window | r18 |
| the same, invalid-length revision | slack at least 0 | `sav_pipe` +11.3 (est.) / +10.3 ps; `sav_top` +3.2 / +2.0 ps, as the base | r18 |
| SRAM and register file checks | slack at least 0 | worst in the routed reports: `sav_pipe` +11.3 / +16.8 ps (est.); `sav_top` +18.5 / +84.7 ps (est.) | r18 |
| flat timing across both levels, modes func and shift | slack at least 0 | func: setup at SS +4.9 ps, hold at FF +1.6 ps; shift: +688.7 / +1.6 ps | r18 |
| header inputs in flat timing | aim of +10 ps setup and +5 ps hold | not met: +4.9 / +1.6 ps; the cause lies in the partition (r15) | r18, r15 |
| ports through the views against flat | none more than 2 ps better | met through the partitions' views and through the top's own view, in both modes | r18 |
| latency, header to verdict | at most 34 cycles, constant | 34 in every verdict | bench, r18 |
| throughput | 3.97 lookups per cycle (5.6 G/s) | 4.00 | bench run workload, r18 |
| partition utilization | 62% | 61.4% placed | check-floorplan, r18 |
| channels between partitions | at most 12 um | 10.26 um | check-floorplan, r18 |
| SLVT share | at most 35% of cells | 14.0% (partition), 28.0% (top), final, fill and tap cells left out | check-slvt, r18 |
| static IR drop | 0.5% partition, 2.5% top | 0.20% VDD, 0.21% VSS; 2.24% VDD, 2.23% VSS | r18 |
| clock pin slew at TT | at most 60 ps | 36.7 ps at the top | r18 |
| DRC beyond a stock block's | none | 0; 0 | r18 |
| ECO cells added or moved | at most 150 per partition | 11 added, 0 moved | r18 |
| ECO equivalent to its patched RTL | proved | proved | r18, `make equiv-eco` |
| sign-off | SIGNOFF PASS at both levels, both revisions | `sav_pipe`, `sav_pipe_eco` and `sav_top` PASS; `sav_top_eco` SIGNOFF OPEN, frozen only | r18 |

The design is not signed off. Both partitions and the base top pass the whole sign-off. The
revision's top stays open on frozen alone, which sign-off 1.6d refuses on a final layout equal to its
start: the revision keeps the base top's database, and `make check-eco-top` compares the two DEFs
instead. Every own check passes. The header inputs miss the aim of +10 ps setup and +5 ps hold in
flat timing, for the cause inside the partition that run r15 names. Every open item stands in
`signoff/pending` with its cause, and `runs/r18_release.rst` has the release run.

The RTL is frozen at commit 9627f4e. The invalid-length revision is a patch in `eco/` that make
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
