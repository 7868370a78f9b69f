r09: top grid from the drop analysis, trunk split and header hold cells
======================================================================

Run r08 left the top with a static drop of 8.52% on VDD and 7.85% on VSS against 2.5%, and flat
timing at -4.3 ps of setup and -10.5 ps of hold on the header inputs. This record covers the changes
that took the top's drop under its share, balanced the trunk, and the release run built on them.

Bump sources
------------

The generator of the drop analysis's feed points dropped the row of VSS bumps on the north edge
(y = 1,000 um), because the M9 straps end 40 nm short of the pad centres. The north-east corner was
then 48 um from its nearest VSS bump. A strap that ends under a pad is now fed at its end, which gives
160 bumps of each rail. On the r08 grid the VSS drop fell from 7.85% to 4.02%, now at the partitions'
rows, and VDD stayed at 8.52%.

Grid
----

The drop analysis feeds each partition's current at the middle row of its M5 pins. On the r08 grid
that row reached the top's M6 straps through two V5 bar cuts at each pin, which the analysis counts as
one cut each (5.9 ohm), and the M6 straps of 0.288 um ran up to 5.4 um to an M7 riser. The drop at the
partitions' rows was 27 to 30 mV. The grid of run r06 (M6 and M7 straps of 0.544 um every 5.4 um, V6 at
a 0.08 um cut pitch, the top's M5 every 2.7 um and an M8 and M9 mesh of 1.92 um on a 6 um pitch) gives
each pin 16 plain V5 cuts and halves the M6 run, and took the rows to 8.3 to 15.6 mV.

The worst drop was then 20.1 mV at ``clock_macro_buffer_13`` in the north-east corner. The counter
register files stand in pairs with 5.94 um rows between them, and the clock buffers of the macros sit at
both ends of those rows. The core's straps kept 2 um from each macro, so the nearest M5 strap was 1.8 um
from the buffer along rails of about 28 ohm a micrometre. With the core's straps kept 0.2 um from a
macro, every such row has a strap near each end.

The drop maps show VDD from 0 to 60 mV, before (the r08 grid with the north edge's VSS bumps, worst
59.7 mV) and after (the release run, worst 16.7 mV), drawn by ``scripts/drop_map.py``.

.. image:: images/r09_drop_vdd_before.png

.. image:: images/r09_drop_vdd_after.png

Trunk
-----

After the grid changed, the trunk's north pair came 10 ps after the south one. The split buffer now
stands 22.4 um north of the middle between the pair buffers, so that the north half of the pairs net,
which runs beside the north strip's nets in the east margin, is shorter. The four partition ``clk``
pins arrive within 1 ps of each other at SS and FF.

Timing ECO
----------

The partition's views leave out the derate of the partition's own tree, which flat timing applies, and
global-route hold repair had put delay cells on header inputs that the routed parasitics show with hold
to spare. The timing ECO now takes such a cell out of a header input whose setup is under its margin
where the fast corner keeps the hold margin plus 15 ps, and gives a header input under 15 ps of hold a
delay cell where setup keeps its margin after it (181 pins). A net from a scan input on the south edge
crosses ``u_pipe3`` without a place for a buffer, and sign-off read its slew at 323 ps against 320
(the flow read 286 ps). Nets over a partition whose loads pass 270 ps in the flow now get wires of twice
the width on M6 and M7 (three nets, 178 ps after). Routing them again moved the crossings from
``s_axi_aclk`` to ``clk`` by a few picoseconds, and one missed setup by 0.5 ps. Those crossings carry
chains of up to ten hold cells from the global-route repair, and the ECO now takes out those whose
removal keeps the fast corner's hold margin on crossings under the setup margin (19 cells). The flow
then reads setup +4.4 ps and hold +2.7 ps after the ECO, with 1,204 cells new or changed and no router
marker.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit f049120 rebuilt both levels
and both revisions to GDS and ran the four sign-off configurations and the project's own checks, and
``runs/signoff.csv`` holds its figures::

    SIGNOFF PASS sav_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sav_top (not signed off): 27 passed; failed: ir, clocks
    FAIL  clocks       14 of 16 items passed, 3887 s
            fail slew/func/TT: 72.328 ps (at most 60), u_apply.busy_seen[2]$_SDFF_PP0_/CLK; 6 of 2967 pins over
    PASS  slack        42 of 42 items passed, 3348 s
    PASS  electrical   13 of 13 items passed, 3348 s
    PASS  drc          3 of 3 items passed, 2855 s
    PASS  lvs          7 of 7 items passed, 1954 s

Both tops fail on the slew of six clock pins at TT. The timing ECO padded a group of registers that
holds registers of the north strip and a channel stage of ``g_channel[1]`` with one ``BUFx12f`` in the
west margin at y = 729 um, so that one clock net spans about 200 um. The revision's top fails the same
way, since it keeps the base top's database, and frozen still refuses its start, which is its final
layout. Both tops' drop items also failed on the pending rows of the drop, which the run shows met
(2.38% and 2.23%); the rows were taken out in commit 641c00f after sign-off had read the list. Sign-off
read the tops' setup at +7.4 ps and hold at +2.7 ps. The own checks passed except flat timing.

.. image:: images/r09_sav_top_route.png

Tried and not kept
------------------

- Views whose setup and hold arcs carry the partition's own derates (spliced from a second model
  written with the derates): the flow then added hold cells on every header input, and flat timing read
  -25.6 ps of setup on the verdict outputs and -4.6 ps of hold; the top's flow read -2.6 and -12.0 ps.
- M7 risers of 0.288 um: 20.4 mV at ``u_pipe0`` (2.92%).
- The top's M5 straps every 1.35 um: setup -17.1 ps in the top's flow.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - this run
   * - static drop, VDD / VSS (sign-off)
     - 8.52 / 7.85%
     - 2.38 / 2.23%
   * - drop at the partitions' rows, VDD / VSS
     - 27 to 30 / 21 to 28 mV
     - 8.3 to 15.1 / 8.9 to 15.6 mV
   * - partition clk pins, spread at SS / FF
     - 31 / 25 ps
     - 1 / 1 ps
   * - flat timing, setup at SS / hold at FF
     - -4.3 / -10.5 ps
     - -6.8 / +2.7 ps
   * - cells new or changed by the top's timing ECO
     - 2,188
     - 1,204

What remains open. Flat timing misses setup by 6.8 ps on ``hdr_valid`` into ``upd_error`` of a
partition, whose path inside the partition holds two delay cells of the partition's own hold repair
and one of the top's global-route repair, which the ECO keeps because the fast corner needs it. The
top's views read those paths about 15 ps better, since they leave out the partition's own derate.
