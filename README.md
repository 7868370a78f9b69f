# Erica-SAV

Erica-SAV is the RPKI and flowspec source-address filter of a peering line card's forwarding chip.
Each of its eight lanes takes a 72-bit header key, walks a route trie and a ROA trie in the same level
SRAMs, validates the covering route's origin against the ROAs and returns a 51-bit verdict with the
state and a flowspec action, 34 cycles after the header. The block is built on ASAP7 at 1.41 GHz as
four copies of one hardened pipe (`sav_pipe`) under a top level (`sav_top`) that holds the AXI4-Lite
port, the update journal and the packet counters.

![sav_pipe placed](runs/images/r01_sav_pipe_place.png)

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.41 GHz (709 ps) | -20.2 ps at placement (partition), +30.4 ps (top) | r01 |
| latency, header to verdict | at most 34 cycles, constant | 34 in every verdict | bench, every run |
| throughput | 3.97 lookups per cycle (5.6 G/s) | 4.00 | bench run workload |
| partition utilization | 62% | 61.8% | r01 |
| channels between partitions | at most 12 um | 9.99 um | r01 |
| SLVT share | at most 35% | 7.3% (partition), 8.3% (top) | r01 |
| static IR drop | 0.5% partition, 2.5% top | not run | |
| sign-off | SIGNOFF PASS at both levels | not run | |

The figures come from commit e8f7533 of `rtl/`. The design is not signed off: clock trees, routing,
GDS and the whole sign-off have not been run yet.

## Contents

| folder | content |
|---|---|
| `doc/` | specification, interface (ports, registers, formats, timing), design review, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tests/cases/` | reference model and the cases it generates for the testbench |
| `tb/` | self-checking top-level testbench and macro models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and abstract scripts |
| `tools/` | the tool layer: make include, synthesis script, hooks, versions (see `tools/README.rst`) |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share) |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table and run records |

## Building

The tools that the project needs are the sign-off command `signoff`, OpenROAD, KLayout, Verilator,
Python 3 and the four tools named in `tools/README.rst`, with the ASAP7 platform under `$FLOW_HOME`.
Results go to `build/`.

| command | result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make pipe-place pipe-abstract top-place` | both levels from synthesis to placement, and the partition's abstract |
| `make check-floorplan check-slvt` | the floorplan, scan-target and SLVT checks |
| `make ci` | the test command: lock, design, bench and mutants at both levels, the flow, the early sign-off and the own checks |
