r14: timing views that carry the block's variation
==================================================

Up to r13 the Liberty views of both levels were written from the mode ``func`` constraints with every
``set_timing_derate`` line removed. The top's own derates scale delays and no checks, so the
partition's setup and hold checks reached the top without any on-chip variation, and the top read the
header inputs 8 to 14 ps better in setup and 23 to 27 ps better in hold than flat timing did. The
header inputs were closed only because the top's flow settled them in flat timing.

This run rebuilt both levels on the same RTL and flow as r13 at commit 6a545f3 plus the working changes
that the commit after it lands, in one build folder with ``THREADS=8``. No sign-off configuration was
run on this build.

Cause and fix
-------------

A view session with the derates kept showed what the writer does with them. The setup and hold checks
of ``hdr_valid[0]`` at SS moved from -124.9 and 232.4 ps to -98.2 and 252.6 ps (first table entry),
so the checks take the partition's derated clock tree and logic, while every clock-to-output arc came
out the same to the digit. The writer therefore takes derates into checks and not into delay arcs. The
views are now written with the derates kept (``view.sdc`` drops only ``set_driving_cell``). The top's
derates name no kind, so they scale the views' delay arcs once, which is what flat timing does to the
partition's clock and data paths, and never the views' checks.

Flat timing and the top's timing through the views also counted the port budgets from different
registers. The budget helper picks the register nearest the mean clock latency as the reference of
every port. In flat timing the partitions' registers are candidates, and the pick fell inside one
partition, whose clock path its verdict outputs share, so that pipe's outputs took reconvergence credit
and the others did not. Through the views, verdict outputs read -35 to +14 ps against flat, by pipe.
Flat timing now takes the reference from the top's own registers (``scripts/top_reference.tcl``), as
the top's timing through the views does.

The top's timing reports of the routed stage were written before the header flavors were settled, so
``check_route`` read a setup miss of -9.8 ps and a hold miss of -0.4 ps on header inputs that the final
layout meets. The parasitics and reports are now written again from the final layout after the flavor
step, and read +3.7 ps of setup and +1.7 ps of hold.

View against flat
-----------------

``make view-against-flat`` times every port of the top three ways, one corner a session: flat, with
the partition's views in the top's netlist (what the top's sign-off reads), and through the top's own
view in a wrapper (what the chip reads). Slack in ps, from ``build/verify/view_against_flat/table.txt``::

    port             check            flat    views  top view
    hdr_valid[0]     setup at SS      12.8     12.9     12.8
    hdr_valid[0]     hold at FF        7.5      7.5      7.5
    hdr_key[0]       setup at SS      15.3     15.3     15.5
    hdr_key[71]      hold at FF       17.4     17.4     17.4
    hdr_valid[1]     setup at SS      10.4     10.4     10.5
    hdr_valid[1]     hold at FF        6.8      6.8      6.7
    hdr_key[72]      setup at SS      16.5     16.5     16.6
    hdr_key[143]     hold at FF       23.1     23.1     23.0
    vrd_valid[0]     setup at SS      23.8     23.2    -20.6
    vrd_data[0]      hold at FF       70.3     69.9     40.6
    vrd_data[101]    setup at SS      14.1     13.4    -30.1
    s_axi_araddr[10] setup at SS     376.2    376.2    376.4
    s_axi_araddr[10] hold at FF       24.2     24.2     24.0

By port group, the slack through a view less the flat slack (positive reads better than flat):

.. list-table::
   :header-rows: 1

   * - group
     - partition's views, setup at SS
     - partition's views, hold at FF
     - top's view, setup at SS
     - top's view, hold at FF
   * - ``hdr_key``, ``hdr_valid``
     - 0.0
     - 0.0
     - 0.0 to +0.1
     - -0.1 to 0.0
   * - ``vrd_data``, ``vrd_valid``
     - -0.7 to -0.2
     - -0.4 to -0.2
     - -44.6 to -27.8
     - -34.4 to -21.7
   * - ``s_axi_*`` inputs
     - 0.0
     - 0.0
     - -7.1 to +0.2
     - 0.0 to +0.1
   * - ``s_axi_*`` outputs
     - 0.0
     - 0.0
     - -87 to -76
     - -
   * - ``hdr_slot``
     - 0.0
     - 0.0
     - -54.4
     - -

The check passes (VIEW AGAINST FLAT PASS: no port reads more than 2.0 ps better through a view). The
top's view reads outputs more pessimistically than flat because the top's own timing gives the path
from a register to an output reconvergence credit against the reference register, which a wrapper
without that register cannot give. ``rst_n`` and ``s_axi_aresetn`` are not compared through the top's
view, which holds no arc for them since they are bounded by ``set_max_delay``. The scan outputs,
constant in mode ``func``, are timed only through the views. ``make view-against-flat-bad`` fails on a
view that reads ``hdr_valid[0]`` 3 ps better than flat and on a missing slack file.

Flat timing
-----------

Flat timing now runs modes ``func`` and ``shift`` (FLAT TIMING PASS)::

    flat final func slow setup: wns 3.5 ps, tns 0.0 ps
    flat final func fast hold: wns 2.3 ps, tns 0.0 ps
    flat final shift slow setup: wns 691.7 ps, tns 0.0 ps
    flat final shift fast hold: wns 2.3 ps, tns 0.0 ps

Against r13 (+6.7 and +2.6 ps) the header inputs lost margin, because the top's flow now sees the
partition's derated checks through the views and settled the header cells on a different layout. The
header flavor step reported a worst setup of +6.2 ps and hold of +5.8 ps in its own flat session.

Header window inside the partition
----------------------------------

``make pipe-header-window`` prints, for ``hdr_valid`` and the family bit of each lane, every endpoint
that the pin reaches inside the partition (``build/sav_pipe/reports/header_window_*.rpt``)::

    corner slow mean register latency 365.9 ps over 6600 registers
    port hdr_valid[0]     clock vs_mean depth      um    setup     hold
      upd_error/D         358.4    -7.5     5    32.8     81.4    108.4
      lane[0] occupied/D  358.3    -7.6     4    40.0    121.6     83.2
      lane[0] gate[0]/ENA 330.5   -35.4     2    27.2    131.2     77.3
    corner fast mean register latency 244.9 ps over 6600 registers
      upd_error/D         241.2    -3.7     5    32.8    223.0     33.3
      lane[0] occupied/D  241.0    -3.8     4    40.0    246.9     25.9
      lane[1] occupied/D  240.3    -4.6     4    27.8    248.5     20.8

The capture flops of every header input read lie within 8 ps of the mean register latency at both
corners, two to six cells from the pin and 21 to 40 um from it. Against the partition's own budgets
(310 ps in, 0 ps hold) they keep 81 ps or more of setup at SS and 20 ps or more of hold at FF. Neither
the spread of the capture flops' clocks, the depth of the update error cone nor their placement makes
the window narrow inside the partition. The window closes at the top, between the top's input budget
and the clock arrival at the partitions across the corners, and that path was not yet taken apart in
this run, so no partition change was made.

Not run
-------

No ``signoff`` configuration ran on this build, so no sign-off figure of this run exists, and the
release run that renews ``runs/signoff.csv`` with the new views is still to come. The aims of +10 ps of
setup and +5 ps of hold on every header input in flat timing are not met (+3.5 and +2.3 ps).
