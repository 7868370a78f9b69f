# Erica-SAV

Erica-SAV is the RPKI and flowspec source-address filter of a peering line card's forwarding chip.
Each of its eight lanes takes a 72-bit header key, walks a route trie and a ROA trie in the same level
SRAMs, validates the covering route's origin against the ROAs and returns a 51-bit verdict with the
state and a flowspec action, 34 cycles after the header. The block is built on ASAP7 at 1.41 GHz as
four copies of one hardened pipe (`sav_pipe`) under a top level (`sav_top`) that holds the AXI4-Lite
port, the update journal and the packet counters.

![sav_pipe routed](runs/images/r03_sav_pipe_route.png)

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock 1.41 GHz, setup at SS, hold at FF | slack at least 0 | `sav_pipe` +36.7 / +10.1 ps; `sav_top` -4.4 / -8.9 ps | r03, r05 |
| flat timing across both levels | slack at least 0 | setup at SS -18.9 ps, hold at FF +6.6 ps | flat timing on the r05 databases |
| latency, header to verdict | at most 34 cycles, constant | 34 in every verdict | bench, every run |
| throughput | 3.97 lookups per cycle (5.6 G/s) | 4.00 | bench run workload |
| partition utilization | 62% | 62.5% | r03 |
| channels between partitions | at most 12 um | 10.26 um | r04, r05 |
| SLVT share | at most 35% of cells | 7.0% (partition), 4.3% (top) | check-slvt on the placed r03 and r05 databases |
| static IR drop | 0.5% partition, 2.5% top | 0.49%; 8.4% | r03, r05 |
| DRC beyond a stock block's | none | 0; 0 | r03, r05 |
| sign-off | SIGNOFF PASS at both levels | `sav_pipe` PASS; `sav_top` FAIL | r03, r05 |

The figures come from RTL commit fb27ef7. The design is not signed off: `sav_pipe` passes the whole
sign-off, and `sav_top` fails on its static IR drop (8.4% against 2.5%), on setup (-4.4 ps on 12
endpoints) and on hold at the header inputs of `u_pipe1` (-8.9 ps). Every open item stands in
`signoff/pending` with its figure and cause, and `runs/` has the records.

The RTL is frozen at commit fb27ef7. A later change to `rtl/` needs a reason from a report, a
review or a failing test.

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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels in `build/handoff` |
| `make signoff` | the whole sign-off of both levels and the project's own scripts |
| `make scan-shift xcheck flat-timing equiv` | scan shift, four-state check, flat timing and equivalence |
| `make check-floorplan check-slvt check-route` | the floorplan and scan targets, the SLVT share, routed slack and router markers |
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the flow through detailed routing, the early sign-off, the own checks and equivalence |
