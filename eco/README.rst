Invalid-length revision
=======================

The invalid-length revision adds state 3 to the verdict. A ROA that covers the route and carries
its origin AS, but whose stored maximum length is shorter than the route, makes the lookup
invalid-length unless another entry of the bucket makes it valid. Valid takes precedence over
invalid-length, then invalid, then not-found, and an entry of AS 0 never matches the origin. The
action table and the counters already hold the rows ``{peer, 3}`` and ``{pipe, peer, 3}``. Only
the compare and state logic of the partition changes, and the rule is stated in section Lookup
of the *Erica-SAV interface*.

Patches
-------

The base revision's RTL, model, testbench and cases stay as they are, so that make still
rebuilds the frozen database. Every change of the revision is a unified patch in this folder:

.. list-table::
   :header-rows: 1

   * - patch
     - files
     - change
   * - ``rtl.patch``
     - ``rtl/``
     - the state logic
   * - ``model.patch``
     - ``model/sav_model.py``, ``model/gen_cases.py``, ``model/tables.py``
     - the state rule, the invalid-length tables and keys, state-3 actions and counter reads,
       random tables with ROAs that end below a route of their own origin
   * - ``tb.patch``
     - ``tb/sav_tb.sv``, ``tb/README.rst``
     - a count of checked verdicts by state, the case folder as ``+cases``, the description of
       the new cases

``make eco-tree`` copies ``rtl``, ``model``, ``tb`` and ``tests/cases`` into ``build/eco/tree``,
applies every patch of this folder in name order with ``patch -p1``, and generates the cases
there again with the patched model, so that every expected verdict follows the new rule.
``make eco-bench`` builds and runs the patched testbench in that tree. ``design_eco.json`` and
``designs/sav_pipe_eco.json`` point the sign-off command at the same tree, and because sign-off
runs every bench from the project's root, their runs add ``+cases=build/eco/tree/tests/cases``.

Runs
----

The revision keeps the twelve runs of the base, which is the most that sign-off accepts, and adds
its cases to them:

.. list-table::
   :header-rows: 1

   * - run
     - state-3 content
   * - ``+test=rpki_directed``
     - a last batch of ten IPv6 ROA nodes whose five ROAs rotate through the five slots of both
       bucket pairs, and IPv4 routes up to /32, with a state-3 action of its own for each peer
       and pipe (the *Invalid-length buckets* section of the testbench's README)
   * - ``+test=counters``
     - a second burst on the same tables, then exact reads of the state-3 counters of five
       peers in every pipe
   * - ``+test=random_tables +seed=1`` and ``+seed=2``
     - five more ROAs per family that are shorter than a route of the same origin and end
       below it, and state-3 actions in both batches
   * - ``+test=busy_refusal``, ``+test=sustained``
     - state-3 actions written per pipe
   * - the other runs
     - state 3 wherever their tables give it under the new rule

``make cases`` in the tree stops unless every slot of both bucket pairs turns an invalid-length
key into invalid and a valid key into invalid-length when that slot loses its origin match, and
unless the second burst of ``counters`` counts state 3 for every peer in every pipe.

Figures
-------

Verdicts checked in state 3 by ``make eco-bench`` (every run passed):

.. list-table::
   :header-rows: 1

   * - run
     - verdicts
     - invalid-length
   * - ``rpki_directed``
     - 24,269
     - 391
   * - ``random_tables +seed=1``
     - 39,791
     - 5,778
   * - ``random_tables +seed=2``
     - 21,701
     - 1,765
   * - ``counters``
     - 98,330
     - 232
   * - ``busy_refusal``
     - 100,820
     - 4,058
   * - ``core_reset``
     - 33,129
     - 3,888
   * - ``sustained``
     - 69,062
     - 2,447
   * - ``axi_reset``, ``phase_error``, ``workload``
     - 50,348, 34,615, 8,804
     - 628, 230, 263
   * - ``family_split``, ``batch_atomic``
     - 27,153, 73,451
     - 0, 0

Sign-off of the function checks (``--only design,bench,coverage,mutants``) on the revision's
design files passed at both levels:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``sav_pipe`` (``designs/sav_pipe_eco.json``)
     - 309 of 309
     - 107 of 107
     - 30 of 30
     - 19 of 20
   * - ``sav_top`` (``design_eco.json``)
     - 698 of 702
     - 260 of 268
     - 30 of 30
     - 19 of 20

The partition's survivor is ``is_level`` stuck at 1 in the logic of ``is_other`` in
``sav_pipe_update``, a target that the top refuses before it reaches a pipe. The top's survivor is
the enable of a route result bank stuck high, which only adds reads that no lookup selects. Both
are the survivors of the base revision, listed in the testbench's README.

Layout
------

The revision is a script stage on the base partition's routed database, which stays as it is.
``make eco-synth`` synthesizes the patched RTL only as a source of gates. ``make eco-route``
(``flow/eco_state.tcl``) copies the fan-in cones of ``u_state.state[0]`` and ``u_state.state[1]``
from that netlist into the database, keeps every base gate that already has the same function on
the same signals, removes the base gates that are left without a load, places the new gates
beside the compare registers with every other cell locked, and reroutes only the changed nets.
The DEF is then extracted as the base flow extracts its own. No flop is added, so clock leaves
and scan chains stay as they are.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``eco-route``
     - ``build/eco/sav_pipe/final``: database, DEF, netlist and parasitics
   * - ``eco-abstract``
     - LEF and one Liberty view a corner in ``build/eco/sav_pipe/abstract``
   * - ``eco-gds``
     - the partition's GDS, its views, and the top's GDS with the base top layout
   * - ``eco-picture``
     - a picture of the changed gates
   * - ``equiv-eco``, ``equiv-eco-bad``
     - equivalence of the routed netlist with the patched RTL, and its check on a bad input

Sign-off uses ``signoff/sav_pipe_eco.toml`` and ``signoff/sav_top_eco.toml``, each with the
base limits, a [frozen] table against the base layout, and the limit of 150 cells added or
moved as goals. The top's revision is the base top's layout with the revision partition's LEF,
Liberty views and GDS. Figures and report lines are in run record r07.

Misses and limits
-----------------

* ``batch_atomic`` and ``family_split`` never reach state 3, so the atomic switch of a state-3
  action is seen only in the random runs and in ``rpki_directed``.
* Slots are controlled only for ROAs of /45 to /48 in level-11 nodes. State 3 from a ROA of a
  shallower node reaches the state logic in whatever slot the generator picks.
* Two more draws of partition mutants (``--only mutants --seed 2`` and ``--seed 3``) passed
  with 29 of 30 and 16 of 20, and 27 of 30 and 18 of 20. They caught every mutant of the state
  and entry logic. Address bit 6 of the action SRAM stuck at 0 (seed 2) and stuck at 1 (seed 3)
  survived at first, and both are caught since the invalid-length batch gives peers 9, 17 and 33
  their own actions.
  The survivors left lie in logic that the revision does not change: the overlay's write match
  in ``sav_action`` (``entry_valid[0]`` stuck at 0, ``write_match[7]`` stuck at 0 in
  ``overlay_room``), level SRAM enables stuck at 1, the valid bit of root 2 taken from update
  data bit 29 stuck at 1 (no switch loads an invalid IPv6 route root), two terms of
  ``level_request`` stuck at 1 and a constant of ``busy_next`` in ``sav_pipe_update``.
  Since the base cases write action rows twice and commit each root invalid with its live
  pointer, the draw of seed 2 passes with 30 of 30 and 17 of 20. Its survivors are a level SRAM
  enable and a route result bank enable stuck at 1, and ``entry_full & is_level`` stuck at 1 in
  ``level_request``.
* The four-state simulator and the netlists were not run with the revision's bench.
* The partition's revision passed every check of its sign-off run but ``record``, which needs a
  row of its own in ``runs/signoff.csv``.
