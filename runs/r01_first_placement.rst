r01: first placement of both levels
===================================

The RTL of commit e8f7533 was synthesized at full size with ``LANES = 2`` and placed at both levels.
The partition came to 18,944 cells (6,634 registers) and the top's own logic to 6,915 cells (2,293
registers), against estimates of about 60,000 and 25,000. ``LANES`` is already at the top of its
accepted range, so it stays at 2 and the estimates stand corrected by these counts. No logic was added.

The partition's outline is set by the SRAMs, not by the cells. Eight pairs of 16.72 um SRAMs with
12 um pin channels and a 16 um east strip give a core of 379.6 x 212.2 um, and cells plus SRAMs fill
61.8% of it. The top is 409.9 x 1001.2 um with four partitions stacked at 9.99 um channels.

.. image:: images/r01_sav_pipe_place.png

.. list-table::
   :header-rows: 1

   * - figure
     - ``sav_pipe``
     - ``sav_top``
   * - cells after placement (without taps)
     - 22,722
     - 11,201
   * - utilization of the partition core
     - 61.8%
     - 
   * - WNS / TNS at placement
     - -20.2 / -23.6 ps
     - +30.4 / 0 ps
   * - WNS / TNS on trial global routes
     - -54.1 / -263 ps
     - +26.6 / 0 ps
   * - hold, ideal clocks
     - +16.2 ps
     - +18.4 ps
   * - SLVT share
     - 7.3%
     - 8.3%

The worst placed path of the partition starts at the ``upd_valid`` pin, whose 420 ps budget leaves no
room for the logic behind it::

    Startpoint: upd_valid (input port clocked by clk)
    Endpoint: u_update.upd_busy$_SDFF_PP0_
                          420.0  420.0 ^ input external delay
                                 680.3   data arrival time
                                 660.1   data required time
                                 -20.2   slack (VIOLATED)

The next is the route result address: ``lane[1].u_lane.best[11].index`` through the division by three
and the bank select to ``u_route_pick.result_bank[3]`` (-2.9 ps, 435 ps of logic and 150 ps of wire
across the spine from the south row). On trial global routes the worst paths are the route result's
bank select to the origin and length registers (-54 ps, 250 ps of wire) and the bucket choice to the
state register (-46 ps, 382 ps of logic).

At the top the paths pass, but the repeated wires reached only about 65 ps per 100 um. The update bus
runs about 690 um to ``u_pipe3`` and the ``hdr_slot`` copy about 880 um, beyond what the partition's
420 ps input budget allows on a routed design.

Fixes that follow: register ``upd_valid`` and the update fields at the partition's pins, split the
result address and the bucket choice across their cycles, and put retiming registers on the top's
paths to the partitions. Not run here: clock trees, routing, DRC and the whole sign-off.
