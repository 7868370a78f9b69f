r13: one release run of all four configurations
===============================================

Release run r12 signed off the revision's top in a run of its own, after two top sign-offs side by
side had run the machine out of memory. This run is the first ``make signoff`` that took both levels
and both revisions from a clean checkout to the end of their sign-off in one call, in the serial
order that the Makefile has had since commit d23f112. It ran on a clean checkout of commit eef661b,
whose RTL, constraints and flow scripts are those of r12's commit 4e5f12e. Since then the Makefile's
sign-off order, the SLVT script, the reference model, the testbench cases and the revision's model and
bench patches have changed.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started at 00:19 and rebuilt both levels and both
revisions to GDS by 00:44. The partitions' sign-offs and the project's own checks then ran side by side
until 01:05, the base top until 02:29 and the revision's top until 03:48, so the whole run took
3 h 29 min. Memory in use, sampled every 30 s, peaked at 38.5 GB while the partitions and the own checks
ran together, and at 34.8 GB while the base top ran beside the partitions' release runs
(below).

The final DEFs (SHA-256, first 16 digits)::

    0c1b07863e2a4350  build/sav_pipe/final/sav_pipe.def
    75af0994dd957bb2  build/eco/sav_pipe/final/sav_pipe.def
    c97901c80e250548  build/sav_top/final/sav_top.def
    c97901c80e250548  build/eco/sav_top/final/sav_top.def

The top's route picture drawn from this build is byte for byte the one of r11, and every figure that
``--record`` wrote to ``runs/signoff.csv`` equals the row that r12 wrote, so the file is unchanged.

.. image:: images/r11_sav_top_route.png

The sign-off's verdicts::

    SIGNOFF PASS sav_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            setup/func/SS: 0.022113 ns (at least 0), u_apply.ready_seen[2]$_SDFF_PP0_/QN to u_journal.u_fields.u_macro/ce_in
            hold/func/FF: 0.002646 ns (at least 0), s_axi_wdata[7] to u_axi_slave.write_data[7]$_DFF_P_/D
            drop/VDD: 2.397 % (at most 2.5), 16.8 mV at clock_macro_buffer_11 (366.012, 998.19)
            drop/VSS: 2.2274 % (at most 2.5), 15.6 mV at u_pipe3 (205.066, 119.069)
    SIGNOFF OPEN sav_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
    OPEN  frozen       0 of 1 items passed, 50 s
            error run: frozen.start is the final layout itself

The revision's top passed every other item with the base top's figures. Sign-off counts an item that
``signoff/pending`` lists as open, not failed, and exits with 0, so ``make signoff`` ended with exit
status 0 while the revision's top stays not signed off.

Every own check passed (``own checks pass``), among them::

    equiv sav_pipe: equivalent (exit 0) in 13 s on build/eco/sav_pipe/final/sav_pipe.v
    check-eco-top: the revision's top def equals the base
    SCAN PASS: 8 chains, 1081 cycles at 100 MHz
    SCAN PASS: 34 chains, 3098 cycles at 100 MHz
    layout_top     384 headers, 384 verdicts XCHECK PASS
    flat final slow setup: wns 6.7 ps, tns 0.0 ps
    flat final fast hold: wns 2.6 ps, tns 0.0 ps
    FLAT TIMING PASS
    PASS: channels between partitions 10.26 10.26 10.26 um, at most 12.0
    PASS: SLVT 15.5% of 32003 cells, limit 35% (L 1934, R 25109, SL 4960; 33 macros, 804558 fill and tap cells left out)
    PASS: SLVT 27.3% of 20954 cells, limit 35% (L 2065, R 13168, SL 5721; 14 macros, 1791127 fill and tap cells left out)

The revision's flow mapped the same 14 gates onto the partition as in r12 (``14 gates added, 9 used
as they are``, ``7 gates removed``, ``0 cells of the base moved``).

Hand-off
--------

``make handoff`` then wrote the 46 files of both levels and both revisions to ``build/handoff`` in
42 s (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF at each corner and SDC). It built only the
top's LEF and timing views, and the final DEFs kept their sums.

Release bars
------------

While the base top ran, ``signoff run --release -j 4`` ran on each partition of this build with its own
``--out``, one after the other. Their record items compared every figure with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s        (sav_pipe)
    PASS  record       20 of 20 items passed, 0 s        (sav_pipe_eco)
    SIGNOFF PASS sav_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sav_pipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

After the revision's top, ``signoff run signoff/sav_top.toml --release -j 14`` ran alone on this
build for 79 min, with a peak of 24.3 GB in use::

    PASS  slack        42 of 42 items passed, 1950 s
    PASS  drc          3 of 3 items passed, 2245 s
    PASS  ir           2 of 2 items passed, 4188 s
    PASS  routing      6 of 6 items passed, 4734 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sav_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

So the partitions of both revisions and the base top pass the release bars on this build. The
revision's top cannot while its frozen item is open.

Result
------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF
     - drop VDD / VSS
   * - ``sav_pipe``
     - SIGNOFF PASS, also with ``--release``
     - +40.5 / +12.6 ps
     - 0.20 / 0.22%
   * - ``sav_pipe_eco``
     - SIGNOFF PASS, also with ``--release``
     - +40.5 / +12.5 ps
     - 0.20 / 0.20%
   * - ``sav_top``
     - SIGNOFF PASS, also with ``--release``
     - +22.1 / +2.6 ps
     - 2.40 / 2.23%
   * - ``sav_top_eco``
     - SIGNOFF OPEN, frozen only
     - +22.1 / +2.6 ps
     - 2.40 / 2.23%

Not run or left open
--------------------

* The revision's top stays open on frozen alone. Sign-off 1.6d still refuses a final layout equal to
  its start, and the revision keeps the base top's DEF. The item stays in ``signoff/pending``, and
  ``make check-eco-top`` compared the two DEFs in its place.
* The mutant survivors that the partitions' and the top's mutants items report are those of r12, and
  ``tb/README.rst`` lists them.
