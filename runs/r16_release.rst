r16: release 1.1, views that carry the block's variation
=========================================================

This is the first release run with the timing views of r14: the Liberty views of both levels and
both revisions keep the constraints' 5% derates, so their setup and hold checks hold the block's own
on-chip variation, and the top derates their delay arcs once and never their checks. It ran on a
clean checkout of commit c3f01f4, whose RTL is frozen at fb27ef7 and whose flow is r14's.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started at 16:35 and rebuilt both levels and both
revisions to GDS by 17:11. The partitions' sign-offs and the project's own checks then ran side by
side until 17:30, the base top until 19:08 and the revision's top until 20:23, so the whole
run took 3 h 48 min. Memory was read by hand only, not sampled as in r13: the highest reading was 33 GB
in use, at 17:16, while the partitions and the own checks ran together.

The final DEFs (SHA-256, first 16 digits)::

    0c1b07863e2a4350  build/sav_pipe/final/sav_pipe.def
    75af0994dd957bb2  build/eco/sav_pipe/final/sav_pipe.def
    c50e05c5c99d9335  build/sav_top/final/sav_top.def
    c50e05c5c99d9335  build/eco/sav_top/final/sav_top.def

Both partitions are byte for byte those of r13, since the views changed nothing inside them, so the
README's picture of r13's partition is this release's too. The top is new: its views and so its
timing-driven placement changed. The revision's flow mapped the same 14 gates onto the partition as
in r13 (``14 gates added, 9 used as they are``, ``7 gates removed``).

The sign-off's verdicts::

    SIGNOFF PASS sav_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
            setup/func/SS: 0.006525 ns (at least 0), hdr_valid[5] to u_pipe2/hdr_valid[1]
            hold/func/FF: 0.001406 ns (at least 0), hdr_valid[5] to u_pipe2/hdr_valid[1]
            drop/VDD: 2.2419 % (at most 2.5), 15.7 mV at clock_macro_buffer_11 (366.012, 998.19)
            drop/VSS: 2.2274 % (at most 2.5), 15.6 mV at u_pipe3 (205.066, 119.069)
    SIGNOFF OPEN sav_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
            setup/func/SS: 0.013809 ns (at least 0), u_apply.holdoff[5]$_SDFFE_PP0P_/QN to u_journal.u_fields.u_macro/ce_in
            hold/func/FF: 0.005621 ns (at least 0), u_registers.action_mask[3]$_DFFE_PP_/QN to u_registers.command_data[21]$_DFF_P_/SI

The revision's top first read its worst setup and hold away from the header inputs (+13.8 ps on a
journal enable, +5.6 ps on an AXI4-Lite register's scan input), 7 and 4 ps better than the base top
with the same top database. The revision's partition views were the cause: ``eco.mk`` still wrote
their constraints without the derates, a rule that r14 had changed for the base views only, so
``hdr_valid[1]``'s checks read about 16 ps better at FF and 25 ps better at SS than in the base's views.
Commit adff17a keeps the derates for the revision too, and commit 6164102 writes each view's
constraints again when the rule that writes them changes. The revision's views were then written again
on this build (three sessions, 12 s; their ``hdr_valid[1]`` tables now equal the base's), and the
revision's top was signed off again with ``--record``, from 20:34 to 21:51::

    SIGNOFF OPEN sav_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
            setup/func/SS: 0.006525 ns (at least 0), hdr_valid[5] to u_pipe2/hdr_valid[1]
            hold/func/FF: 0.001406 ns (at least 0), hdr_valid[5] to u_pipe2/hdr_valid[1]

With the corrected views the revision's top reads the base top's figures to the digit, and
``runs/signoff.csv`` holds them.

The checkout stood in a folder with no specification lock beside it, so the first three sign-offs
reported the lock item as not applicable. Once the lock was put beside it, the revision's top compared
it (``PASS lock 1 of 1``), and ``signoff run --only lock`` with its own ``--out`` ran on the same
checkout for the other three::

    PASS  lock         2 of 2 items passed, 0 s        (sav_pipe)
    PASS  lock         1 of 1 items passed, 0 s        (sav_pipe_eco)
    PASS  lock         2 of 2 items passed, 0 s        (sav_top)

The base top now passes on the header window: its worst setup (+6.5 ps) and worst hold (+1.4 ps) are
both ``hdr_valid[5]`` into pipe 2, where r13 read +22.1 ps on a journal enable and +2.6 ps on an AXI4-Lite
input through views without the partition's variation. Flat timing reads that input at +7.1 and
+2.3 ps, so the top's sign-off through the views is 0.6 and 0.9 ps more pessimistic than flat there.

Every own check passed (``own checks pass``), among them::

    equiv sav_pipe: equivalent (exit 0) in 14 s on build/eco/sav_pipe/final/sav_pipe.v
    check-eco-top: the revision's top def equals the base
    SCAN PASS: 8 chains, 1081 cycles at 100 MHz
    SCAN PASS: 34 chains, 3098 cycles at 100 MHz
    layout_top     384 headers, 384 verdicts XCHECK PASS
    flat final func slow setup: wns 3.5 ps, tns 0.0 ps
    flat final func fast hold: wns 2.3 ps, tns 0.0 ps
    flat final shift slow setup: wns 691.7 ps, tns 0.0 ps
    flat final shift fast hold: wns 2.3 ps, tns 0.0 ps
    FLAT TIMING PASS
    VIEW AGAINST FLAT PASS: no port reads more than 2.0 ps better through a view
    PASS: SLVT 15.5% of 32003 cells, limit 35% (L 1934, R 25109, SL 4960; 33 macros, 804558 fill and tap cells left out)
    PASS: SLVT 24.6% of 21020 cells, limit 35% (L 2087, R 13771, SL 5162; 14 macros, 1792816 fill and tap cells left out)

The top's header stage (``9_header_flat.log``) changed the flavors of 79 cells::

    header: 584 inputs, worst setup -7.3 ps and hold 3.8 ps in flat timing, 32 under 10.0 ps
    header: 79 cells of another flavor, worst setup 6.2 ps and hold 5.8 ps in flat timing

Its figures differ from flat timing's (+7.1 and +2.3 ps on the header inputs) because the stage lets
the budget helper pick its reference register among the partitions' registers too, where flat timing
and the top's timing through the views take the top's own. Commit 9a21b65 (r17) gives the stage
the top's own register nearest each corner's mean.

View against flat
-----------------

``make view-against-flat`` ran among the own checks in mode ``func``. Mode ``shift`` ran on the same
build after the release run, with ``make view-against-flat-shift`` from commit 17acea6, since commit
c3f01f4 times mode ``func`` only. Slack in ps of pipe 0's ports, from the two ``table.txt`` files::

    port             check            flat    views  top view
    hdr_valid[0]     setup at SS      12.8     12.9     12.8
    hdr_valid[0]     hold at FF        7.5      7.5      7.5
    hdr_key[0]       setup at SS      15.3     15.3     15.5
    hdr_key[71]      hold at FF       17.4     17.4     17.4
    hdr_valid[1]     setup at SS      10.4     10.4     10.5
    hdr_valid[1]     hold at FF        6.8      6.8      6.7
    hdr_key[143]     hold at FF       23.1     23.1     23.0
    vrd_valid[0]     setup at SS      23.8     23.2    -20.6
    vrd_data[0]      hold at FF       70.3     69.9     40.6
    vrd_data[101]    setup at SS      14.1     13.4    -30.1
    s_axi_araddr[10] setup at SS     376.2    376.2    376.4
    s_axi_araddr[10] hold at FF       24.2     24.2     24.0
    scan_in[0]       setup at SS    4751.2   4751.3   4751.3    (mode shift)
    scan_in[0]       hold at FF      445.1    445.1    445.0    (mode shift)

By port group, the slack through a view less the flat slack (positive reads better than flat):

.. list-table::
   :header-rows: 1

   * - group
     - through the partition's views
     - through the top's own view
   * - ``hdr_valid``, ``hdr_key``
     - 0.0 in both modes
     - -0.1 to +0.1
   * - ``vrd_valid``, ``vrd_data``
     - -0.7 to -0.2
     - -44.6 to -21.7
   * - ``hdr_slot`` (output)
     - 0.0
     - -54.4 setup, -28.9 hold
   * - AXI4-Lite inputs
     - 0.0
     - -7.1 to +0.2
   * - AXI4-Lite outputs
     - 0.0
     - -86.8 to -46.4
   * - ``scan_in`` (mode shift)
     - 0.0 to +0.1
     - -2.0 to +0.2
   * - ``scan_out`` (mode shift)
     - -0.6 to 0.0
     - -76.1 to -27.5

No port of either mode reads more than 2 ps better through a view than flat, and the most any reads
better is 0.2 ps. The top's own view reads every output 22 to 87 ps more pessimistic: in the chip's
wrapper the view's clock-to-output arcs get no reconvergence credit against the top's reference
register. In mode ``func`` 32 ``scan_out`` ports are timed only through the views, since the levels
hold them low there and flat timing times no path to them; the resets are not compared through the
top's view, which has no arc for them (``set_max_delay`` bounds them).

Release bars
------------

While the base top ran, ``signoff run --release -j 4`` ran on each partition of this build with its
own ``--out``, one after the other, with the lock beside the checkout::

    SIGNOFF PASS sav_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sav_pipe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base top was not run with ``--release``: two top sign-offs together outgrow the machine, and the
79 minutes it took in r13 did not fit after the revision's top in this session.

Hand-off
--------

On a copy of this build with the revision's corrected views, commit 6164102 (whose flow differs from
c3f01f4 in comments of the top's scripts and in the view rules) ran ``make handoff THREADS=8``. It
rebuilt the top from floorplan, since its stage sums hash those scripts, to the same final DEF
(``c50e05c5c99d9335``), wrote both levels' views again and the revision's top views from the
revision's corrected partition views, and put the 46 files of both levels and both revisions into
``build/handoff``. The ``hdr_valid[1]`` tables of ``lib/sav_pipe_slow.lib`` and
``revision/lib/sav_pipe_slow.lib`` are equal.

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
     - SIGNOFF PASS
     - +6.5 / +1.4 ps
     - 2.24 / 2.23%
   * - ``sav_top_eco``, views without variation
     - SIGNOFF OPEN, frozen only
     - +13.8 / +5.6 ps
     - 2.24 / 2.23%
   * - ``sav_top_eco``, corrected views
     - SIGNOFF OPEN, frozen only
     - +6.5 / +1.4 ps
     - 2.24 / 2.23%

``--record`` rewrote the ``sav_top`` and ``sav_top_eco`` rows of ``runs/signoff.csv`` (setup and
hold slack, cell area, power, wire length, synthesized cells); the partitions' rows are unchanged.

Not run or left open
--------------------

* The header inputs miss the release's aim of +10 ps setup and +5 ps hold in flat timing
  (``hdr_valid[5]``: +7.1 and +2.3 ps). r15 names the cause inside the partition and the trial fix;
  the top built on it closes, but its header stage does not yet spend the window on hold.
* The top's header stage still chooses flavors in flat timing (79 cells); its script says why.
* The revision's top stays open on frozen alone, the same 'tool:' row as in r13. Sign-off 1.6d still
  refuses a final layout equal to its start, and ``make check-eco-top`` compared the two DEFs.
* The lock item was not applicable in three of the four sign-offs of the release run; it ran alone
  afterwards on the same checkout and passed.
* The base top was not run with ``--release``.
* The revision's views of the release run lacked the partition's variation (``eco.mk``); they were
  written again and the revision's top signed off again on the same build, not in the one call.
* The mutants survivors are those that ``tb/README.rst`` lists (among them 105 in the revision's
  route pick, which the project's bound SRAM check kills in ``make bench`` but sign-off's own bench
  cannot reach).
