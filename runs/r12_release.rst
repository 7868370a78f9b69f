r12: release run with the revision's top
========================================

Release run r11 left the revision's top without a finished sign-off, because a sign-off started beside
it ran the machine out of memory. This run repeats the release on a clean checkout of commit 4e5f12e,
whose design, scripts and constraints are those of r11's commit 7d41f0a, with nothing else running
beside it.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt both levels and both revisions to GDS in
37 minutes. The final DEFs of both partitions and of the top have the same SHA-256 sums as r11's, so
the layouts and the picture of r11 stand for this run. The GDS files differ only in their time
stamps.

.. image:: images/r11_sav_top_route.png

The partitions, the base top and every own check passed, with r11's figures::

    SIGNOFF PASS sav_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            setup/func/SS: 0.022113 ns (at least 0), u_apply.ready_seen[2]$_SDFF_PP0_/QN to u_journal.u_fields.u_macro/ce_in
            hold/func/FF: 0.002646 ns (at least 0), s_axi_wdata[7] to u_axi_slave.write_data[7]$_DFF_P_/D
            drop/VDD: 2.397 % (at most 2.5), 16.8 mV at clock_macro_buffer_11 (366.012, 998.19)
            drop/VSS: 2.2274 % (at most 2.5), 15.6 mV at u_pipe3 (205.066, 119.069)
    flat final slow setup: wns 6.7 ps, tns 0.0 ps
    flat final fast hold: wns 2.6 ps, tns 0.0 ps
    FLAT TIMING PASS

The two top sign-offs ran side by side, as the Makefile then had it. Memory in use, sampled every
30 s, rose to 46.8 GB of 48 GB, and the kernel stopped the revision's top after its grid group
(``Out of memory: Killed process ... anon-rss:12715284kB``). So ``make signoff`` ended in an error a
second time. The revision's top was then signed off alone on the same build with the same command
(``signoff run signoff/sav_top_eco.toml --record``), and its rows in ``runs/signoff.csv`` come from
that run. Since commit d23f112, ``make signoff`` runs the partitions beside the own checks and then the
two tops one at a time.

Revision's top
--------------

``SIGNOFF OPEN sav_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna,
rebuilt, faults, record``. Every other item passed, with the base top's figures: setup +22.1 ps at
SS, hold +2.6 ps at FF, drop 2.40% on VDD and 2.23% on VSS, clock pin slew 33.0 ps and no DRC marker
beyond a stock block's.

The frozen item stops as it did in r09 and r10: the revision's top DEF is a copy of the base one, and
sign-off 1.6d refuses a final layout equal to its start. A start of the base top's database in place of
its DEF was tried as well, and sign-off's own OpenROAD could not read it (``incompatible database
schema revision 0.139 > 0.129``). The item stays in ``signoff/pending`` as a fault of the command, and
``make check-eco-top`` compares the two DEFs in its place.

SLVT share
----------

``scripts/check_slvt.py`` read the placed DEFs and counted the tap cells, which are all of the
regular flavor and make up a third of the placed partition's cells and over half of the placed top's.
It gave 7.1% at each level. From commit 3916f4c the check reads the final DEFs and leaves fill and tap
cells out, and a case of 40% SLVT thinned by fill (``tests/cases/slvt_filled.def``) fails it.
On this run's build::

    PASS: SLVT 15.5% of 32003 cells, limit 35% (L 1934, R 25109, SL 4960; 33 macros, 804558 fill and tap cells left out)
    PASS: SLVT 27.3% of 20954 cells, limit 35% (L 2065, R 13168, SL 5721; 14 macros, 1791127 fill and tap cells left out)
    PASS: SLVT 15.5% of 32010 cells, limit 35% (... the invalid-length partition)

The top's share is high because its repair after the tree and its timing ECO choose the SLVT flavor
for setup. The block as a whole (four partitions and the top) is at 17.2%. The own checks of
``make signoff`` in this run still used the old script, so its log reads 7.1%.

Hand-off
--------

``make handoff`` ran on this build and wrote GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at
each corner and SDC of both levels to ``build/handoff``, and the same for the invalid-length revision
to ``build/handoff/revision``.

Result
------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
     - drop VDD / VSS
   * - ``sav_pipe``
     - SIGNOFF PASS
     - +40.5 / +12.6 ps
     - 0.20 / 0.22%
   * - ``sav_pipe_eco``
     - SIGNOFF PASS
     - +40.5 / +12.5 ps
     - 0.20 / 0.20%
   * - ``sav_top``
     - SIGNOFF PASS
     - +22.1 / +2.6 ps
     - 2.40 / 2.23%
   * - ``sav_top_eco``
     - SIGNOFF OPEN, frozen only
     - +22.1 / +2.6 ps
     - 2.40 / 2.23%

Release bars at the top
-----------------------

``signoff run signoff/sav_top.toml --release -j 14 --out build/signoff_release/sav_top`` then ran
alone on this run's build for 2 h 6 min. Its record item compared every figure with the rows of
``runs/signoff.csv`` that this run wrote::

    PASS  drc          3 of 3 items passed, 3393 s
    PASS  ir           2 of 2 items passed, 5229 s
    PASS  slack        42 of 42 items passed, 5514 s
    PASS  routing      6 of 6 items passed, 7515 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sav_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So both partitions and the base top pass the release bars: ``sav_pipe`` in r11 on the same layout,
``sav_pipe_eco`` and ``sav_top`` on this build (``SIGNOFF PASS sav_pipe_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults``). The revision's top cannot, since its frozen item is
open. The frozen item was tried once more on this build with ``--only frozen`` while the release run went
on, with the same message.

Not run or left open
--------------------

* No single ``make signoff`` has yet run all four configurations to their end. The serial order of
  commit d23f112 has not been run as a whole, and would take about six hours on this machine, since
  each top sign-off runs for about two hours and the two may not overlap.
* Sign-off's mutants item passes at both levels but reports survivor 105, the enable of route result
  bank 2 stuck at 1 (``rtl/sav_route_pick.sv:61``). It only adds reads of that bank while another bank
  is read, and that bank's data is then never selected, so no port or register shows it. The bench
  may not reach inside the design, so no test can catch it. Sign-off sets such a mutant aside when its
  analysis of RAM reads that no output uses finishes, and on the top it did not.
* The partition's mutants item (both revisions) reports survivor 98, a branch of the update logic
  for a target that is none of level, result, bucket or action (``rtl/sav_pipe_update.sv:89``). The
  top refuses such targets at ``JWRITE`` and never sends one to a pipe, so no test through the top
  can reach it. ``tb/README.rst`` lists it with the other known weaknesses.
