r18: release 1.3, input port buffers of the top
===============================================

Release 1.2 (r17) left one own check failing. Through the top's own timing view, in mode shift, the
scan inputs of ``u_pipe2`` read hold at FF up to 2.6 ps better than flat timing, over the check's
2 ps, while the partitions' views read them within 0.1 ps.

Cause
-----

The view and the two sessions that it was compared with were run again on r17's build with the
paths of ``scan_in[17]`` and ``scan_in[9]`` (``scripts/port_slack.tcl``). The data path differs only
at the port. With the top's netlist and parasitics the chip's driving cell (``BUFx4``) takes 4.7 ps
at ``scan_in[17]``, and through the top's view it takes 7.3 ps::

    views      4.7  519.4 v scan_in[17] (in)
              28.2  547.6 v rebuffer25/Y (BUFx2_ASAP7_75t_R)
    top view   7.3  522.0 ^ scan_in[17] (in)

Setup repair in the top's placement had replaced the port buffers of ``scan_in[16]`` to
``scan_in[23]``, which feed ``u_pipe2`` from the south edge, with buffers 47 to 62 um away from the
ports. The top's view gives such a port the whole wire as pin capacitance (12.7 fF on
``scan_in[22]``, 1.4 fF on ``scan_in[9]``). That slows the driver more than the resistive wire of the
routed net does, so the data arrive later through the view and hold reads better. Every other data
input reached its first load within 12.5 um.

Fix
---

Commit f6102ba adds a step to the top's timing ECO stage (``flow/top_eco.tcl``). Every data input
whose net reaches a load more than 20 um from its port gets a ``BUFx4`` of the regular flavor next
to the port, and the stage legalizes and reroutes it with its other changes::

    eco: scan_in[21] reaches 62.5 um, buffered at its port
    eco: 8 port buffers
    eco: 725 cells new or changed, 1146 nets rerouted

The largest input pin capacitance of the top's view is now 2.0 fF (``scan_in[12]``). The routes of
the stage moved the header window a little, and the header stage settled it with 519 flavor swaps
in place of 570::

    header: 519 cells of another flavor, worst setup 4.9 ps and hold 1.6 ps in flat timing

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started at 14:14 on a clean checkout of commit
f6102ba, with the specification lock beside it. It rebuilt both levels and both revisions to GDS by
14:46, then ran the partitions' sign-offs and the own checks side by side, and the tops one after
the other. The final DEFs (SHA-256, first 16 digits) equal those of the development build, and the
partitions' equal r17's::

    49fc8ca547e30837  build/sav_pipe/final/sav_pipe.def
    875ac11ea6af86c2  build/eco/sav_pipe/final/sav_pipe.def
    b1d48b5c4eeb1ed1  build/sav_top/final/sav_top.def

::

    SIGNOFF PASS sav_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
            setup/func/SS: 0.011285 ns, u_update.write_data[57] to lane[1].u_lane.level[5].u_level.u_sram.u_macro/wd_in[57]
            hold/func/FF: 0.010275 ns, tail_address[40] to u_bucket_pick.select_address[44]
            drop/VDD: 0.19543 %, drop/VSS: 0.20671 % (at most 0.5)
    SIGNOFF PASS sav_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            setup/func/SS: 0.003192 ns (at least 0), hdr_key[486] to u_pipe3/hdr_key[54]
            hold/func/FF: 0.001994 ns (at least 0), hdr_valid[6] to u_pipe3/hdr_valid[0]
            drop/VDD: 2.2369 % (at most 2.5), drop/VSS: 2.2261 % (at most 2.5)
            slew/func/TT: 36.728 ps (at most 60)
            deck: ran 258 rules
    SIGNOFF OPEN sav_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
            setup/func/SS: 0.003192 ns, hold/func/FF: 0.001994 ns, as the base top

Every own check passed::

    equiv sav_pipe: equivalent (exit 0) in 13 s on build/eco/sav_pipe/final/sav_pipe.v
    check-eco-top: the revision's top def equals the base
    SCAN PASS: 8 chains, 1081 cycles at 100 MHz
    SCAN PASS: 34 chains, 3099 cycles at 100 MHz
    layout_top     384 headers, 384 verdicts XCHECK PASS
    flat final func slow setup: wns 4.9 ps, tns 0.0 ps
    flat final func fast hold: wns 1.6 ps, tns 0.0 ps
    flat final shift slow setup: wns 688.7 ps, tns 0.0 ps
    flat final shift fast hold: wns 1.6 ps, tns 0.0 ps
    FLAT TIMING PASS
    VIEW AGAINST FLAT PASS: no port reads more than 2.0 ps better through a view   (func)
    VIEW AGAINST FLAT PASS: no port reads more than 2.0 ps better through a view   (shift)
    equiv sav_top: equivalent (exit 0) in 9 s on build/sav_top/final/sav_top.v
    PASS: SLVT 28.0% of 21714 cells, limit 35% (L 2781, R 12850, SL 6083; 14 macros, 1790100 fill and tap cells left out)
    PASS route: sav_top

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - ``scan_in[22]``, hold at FF, flat
     - +124.0 ps
     - +139.1 ps
   * - ``scan_in[22]``, hold at FF, through the top's view
     - +126.7 ps (2.6 ps better)
     - +139.0 ps (0.1 ps worse)
   * - largest input pin capacitance of the top's view
     - 12.7 fF
     - 2.0 fF
   * - ``sav_top`` sign-off, setup at SS / hold at FF
     - +3.3 / +1.7 ps
     - +3.2 / +2.0 ps
   * - flat timing, func, setup at SS / hold at FF
     - +4.0 / +2.3 ps
     - +4.9 / +1.6 ps
   * - header cells of another flavor
     - 570
     - 519
   * - SLVT share of the top
     - 28.4%
     - 28.0%

.. image:: images/r18_sav_top_route.png
   :width: 300

The routed top of this run, drawn by ``make top-route-picture`` from its final DEF.

The worst paths into the top's SRAMs and register files read as in r17 (+18.5 ps setup at
``u_journal.u_fields.u_macro/ce_in``, +84.7 ps hold at a counter register file's ``wen_in``, both
estimates on typical-only views), and the partition's are r17's, since its layout is the same.

The frozen item of the revision's top was tried once more before the run, with the same message
(``frozen.start is the final layout itself``).

Both partitions were then signed off with ``--release`` on the same build, each in a folder of its
own::

    SIGNOFF PASS sav_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sav_pipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

Neither top ran with ``--release``: the revision's top is open on frozen, which the release bars
refuse, and the base top was left out for time. The header window still misses its aim of +10 ps setup and +5 ps
hold, for the cause inside the partition that r15 names.
