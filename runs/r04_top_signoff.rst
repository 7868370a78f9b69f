r04: routed top and its first whole sign-off
============================================

The top of RTL fb27ef7 was routed on the routed partition's views and signed off once. Its flow
reached global route with no overflow and +12.6 ps, detailed routing with no router marker, and
+5.0 ps setup and -4.0 ps hold (one endpoint) after extraction. The four partition clock pins
arrive within 3.2 ps of each other at SS and 2.8 ps at FF, each branch of the trunk having the same
buffers and wire lengths on M6 and M7 at twice the normal width.

To route at all, the partitions were put on a 2.16 um grid, because at 9.99 um channels their pins
sat a quarter pitch off the top's M4 tracks and 1,080 pins had no access point. The channels are
now 10.26 um (limit 12). The partitions' grid got a 1 um halo, since the top's M5 straps ended on
the north-edge pins of ``u_pipe3`` and shorted.

.. image:: images/r04_sav_top_route.png

The sign-off failed on these items::

    FAIL  ir           drop/VDD: 22.443 % (at most 2.5), 157 mV at u_counters.g_pipe[3]...u_regfile.u_macro
    FAIL  drc          rule/V6.S.1-2-3: 166614 of 'Min. spacing between V6 : 45nm'
                       rule/M6.W.2: 2649 of 'Max. vertical width of M6 : 640nm'
    FAIL  slack        setup/func/SS: -0.016129 ns, u_apply.bus_data[73] to g_channel[3]...upd_data_out[77]
                       hold/func/FF: -0.016905 ns, u_axi_slave.write_strobe[2] to u_registers.command_strobe[2]
    FAIL  clocks       port_skew/func/SS/clk: 0.093485 ns (at most 0.03545), u_slot.port_slot[1]
    FAIL  electrical   slew/func/SS: output5520/A 0.3552 ns (at most 0.32)
    FAIL  structure    unread_input: s_axi_araddr[1:0], s_axi_awaddr[1:0]

Causes. The drop sits at the counter register files in the north-east corner, which reach the
M8 and M9 mesh only through a few M5 straps. The DRC markers are all in the grid's M5 to M8 via
stacks, which have no M6 and M7 straps and no cut pitch. The setup miss is the length of the update
bus to the channel stage of ``u_pipe3``. The hold miss is a residual mismatch between the
``s_axi_aclk`` and ``clk`` trees at FF. The ``hdr_slot`` port registers hang on a branch of the top
tree that was not balanced against the gated branches. The slew is a long net to ``scan_out[20]``
on the south edge. The unread address bits are ignored by the interface and are now listed under
``[[allow]]`` with that reason. ``levels`` and ``record`` failed as expected, since neither level
had a recorded row then.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sav_top``
   * - die
     - 409.9 x 1002.0 um (410,667 um2)
   * - cells of the top's own logic after synthesis
     - 8,272 (2,967 registers)
   * - cells at all levels
     - 83,764
   * - setup at SS / hold at FF
     - -16.1 / -16.9 ps
   * - clock latency / skew at SS
     - 700 / 222 ps
   * - static IR drop
     - 22.6% (limit 2.5%)
   * - DRC markers beyond a stock block's
     - 169,263
   * - power at the workload
     - 1,063 mW
   * - line and branch coverage, mutants all / control
     - 99.4% / 97.0%, 100% / 95%

Every item above stands in ``signoff/pending`` with its figure until a run clears it.
