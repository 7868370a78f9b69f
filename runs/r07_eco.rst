r07: the invalid-length revision on the routed partition
=========================================================

The revision changes the next state of both state registers of ``u_state``. The function that
changes is state[0], which becomes ``found & |origin_match``, but state[1] changes in form too:
the patched rule reads ``origin_matched | covered`` where the base reads ``covered``, and the
two are equal only because an entry's origin match implies that it covers, which a register by
register comparison does not know. No flop is added, so no clock leaf or scan chain changes.

``make eco-route`` (``flow/eco_state.tcl``) reads the base partition's routed database, takes
the fan-in cones of ``u_state.state*`` from the revision's synthesis, and maps them gate by gate.
A gate of the revision whose function and inputs the base already holds is used as it is, so
nine base gates of the old cones stay. Fourteen gates are added, and seven base gates that only
fed the state registers lose their loads and are swept. The new gates are placed at the mean of
the pins they connect to and legalized with every other cell locked, so no base cell moves. The
35 nets on changed pins are rerouted incrementally, and fill goes back in. The stage writes the
DEF, and ``flow/extract.tcl`` extracts it as the base flow does for its own route.

.. image:: images/r07_eco_region.png

The picture shows the channel between the bucket pairs (x 326 to 360 um, y 8 to 38 um) with
the new gates selected. They sit at x 339 to 347 um, y 14 to 32 um, beside the compare
registers that they read.

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - added
     - 14: ``eco_state_gate_1`` to ``eco_state_gate_14`` (five OAI22, two INV, OR5, OR2, AND2,
       AND4, AO21, AO32, OA211)
   * - removed
     - 7: ``_24999_`` AOI21, ``_25003_`` AO32, ``_25004_`` AO21, ``_25005_`` OA211,
       ``_25006_`` NOR2, ``_25007_`` AND3, ``load_slew9773`` BUF
   * - kept from the base cones
     - 9: ``_24993_`` to ``_24998_``, ``_25000_`` to ``_25002_``
   * - resized, moved
     - 0, 0
   * - nets rerouted (sign-off)
     - 47

The [frozen] table of ``signoff/sav_pipe_eco.toml`` lists the seven removed cells, which are the
names that the stage's log prints for this build. Fill cells need no entry, since sign-off does
not count them, and the first run failed its ``listed`` item on a ``FILLER_*`` entry that matched
no change.

Figures
-------

Base figures are the base flow's and the base sign-off's on this database (run r08).
Revision figures are from the stage's extraction and from ``signoff run
signoff/sav_pipe_eco.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision
   * - setup at SS, flow / sign-off
     - +40.5 / +40.5 ps
     - +40.5 / +40.5 ps
   * - hold at FF, flow / sign-off
     - +13.0 / +12.6 ps
     - +13.0 / +12.5 ps
   * - state[1] / state[0] setup at SS, sign-off
     - not recorded
     - +94.0 / +211.3 ps
   * - static drop, VDD / VSS
     - 0.20 / 0.22%
     - 0.202 / 0.199%
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - cells added or moved (limit 150)
     - none
     - 14

The worst drop of the revision is at ``clock_macro_buffer_29`` (346.4, 86.1 um) on VDD and at
``clkbuf_leaf_224_clk`` (297.3, 39.4 um) on VSS, both clock buffers next to SRAMs and not in the
changed region. Inside the region (x 336 to 350 um, y 12 to 34 um) the drop is at most 0.09 mV
on VDD and 0.10 mV on VSS, about 0.014% of the supply, against 1.42 mV at the worst point.

Report lines of the partition's recorded run::

    SIGNOFF PASS sav_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 7 changes
    PASS  goals        cells_added 14 (at most 150), cells_moved 0 (at most 150), cells_added_or_moved 14 (at most 150)

An earlier run failed only ``record``, for want of a recorded row, and a first one failed
``frozen`` on a ``FILLER_*`` entry of the except list that matched no change.

The equivalence of the routed revision netlist with the patched RTL (``make equiv-eco``) passed
in 18 s, and ``make equiv-eco-bad`` saw it fail on an AND of the new gates turned into an OR and
on a missing netlist.

Top
---

The revision's top (``signoff/sav_top_eco.toml``) is the base top's routed database with the
revision partition's LEF, Liberty views and GDS. Its recorded run::

    SIGNOFF FAIL sav_top_eco (not signed off): 27 passed; failed: frozen, ir, levels
    FAIL  ir           fail drop/VDD: 8.5221 % (at most 2.5), 59.7 mV at clock_macro_buffer_13 (392.31, 998.19)
    ERROR frozen       error run: frozen.start is the final layout itself
    FAIL  levels       fail sav_pipe: build/signoff/sav_pipe_eco/report.json says FAIL

Slack, DRC, LVS, equivalence and the rest passed. The drop is the base top's, listed in
``signoff/pending``. ``levels`` read a partition report of the earlier run, and passed once the
recorded partition run's report stood in its place (``--only frozen,levels,goals``). ``frozen``
refuses a final layout equal to its start, and the revision's top def is a copy of the base one,
so ``make check-eco-top`` compares the two defs instead, and sees a changed copy fail. That item
stays in ``signoff/pending`` as a fault of the check.

Open
----

* The sign-off command's DRC deck ran on 172 of the partition's 858 windows.
* The top's revision run was not made again after its partition report was replaced.
