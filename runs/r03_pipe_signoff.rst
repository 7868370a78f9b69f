r03: routed partition and its whole sign-off
============================================

The partition of RTL fb27ef7 was taken through the clock tree, routing, fill and GDS, and the whole
sign-off ran on it three times. The first run failed on four causes, each fixed before the next:

- ``structure``: the stitch left the port buffer of each tied ``scan_out`` on the old net, which
  kept the port's name, so sign-off read two drivers on ``scan_out[0..7]``. The stitch now removes
  the tie cell and everything behind it.
- ``ir``: 1.11% on VDD and 1.15% on VSS against the partition's 0.5%, at a clock buffer in the
  spine. The M5 strap pitch went from 5.4 to 2.7 um, and the drop fell to 0.49%.
- ``drc`` and ``lvs``: the GDS cells differed from the library's and M4 spacing and width markers
  (1,190 and 112) appeared at the SRAM pin edges. The merge now takes the kit's cell layouts, and M5
  is kept off the SRAM pin edges, where the router had shorted to the pins.
- ``gatesim``, ``rtl`` and ``parasitics``: a clock buffer's instance name equalled a net name. The
  clock buffers are renamed.

The second run left a hold miss of 2.0 ps at FF on ``upd_data[37]`` and a clock slew of 73 ps at
the typical corner on 22 flops (limit 60). Hold repair now keeps a margin of 15 ps and the tree a
maximum slew of 45 ps. The third run passed every check but ``record``, which needs a recorded row.

.. image:: images/r03_sav_pipe_route.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - setup slack, func, SS
     - +27.7 ps
     - +36.7 ps
   * - hold slack, func, FF
     - +8.1 ps
     - +10.1 ps
   * - static IR drop
     - 1.15%
     - 0.49%
   * - DRC markers beyond a stock block's
     - 1,302
     - 0
   * - clock slew at TT, worst
     - 
     - 50.2 ps
   * - clock latency / skew at SS
     - 
     - 343 / 51 ps
   * - utilization
     - 62.6%
     - 62.5%
   * - mutants caught, all / control
     - 
     - 96.7% / 95.0%
   * - line and branch coverage
     - 
     - 100% / 100%
   * - power at the workload
     - 240 mW
     - 242 mW, 228 mW of it in the SRAMs

Report lines of run 3::

    PASS  slack        setup/func/SS +0.036651 ns, hold/func/FF +0.010119 ns
    PASS  ir           ir_drop_pct 0.486 (at most 0.5), 3.40 mV
    PASS  drc          0 markers beyond a stock block's (62,287 stock markers)
    PASS  lvs
    ERROR record       runs/signoff.csv has no row for sav_pipe

The clock tree of run 3 has an insertion delay of 323 to 364 ps at SS with 41 ps of skew, and the
33 SRAM clock pins are 3 to 34 ps ahead of the registers' mean. ``scan_en`` got 453 buffers and
inverters. The IR drop is within 3% of its limit, so a denser cell placement near the spine can push
it over.
