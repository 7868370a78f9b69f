r05: the top's grid with M6 and M7 straps and a timing ECO
==========================================================

Run r04 left the top with 169,263 DRC markers and a 22.6% drop. Both came from the grid. Its
direct M5 to M8 via stacks left M6 landing pads 1.6 um tall against a rule of 0.64 um (M6.W.2) and
V6 cuts 34 nm apart against 45 nm (V6.S.1-2-3), and the register files in the north-east corner
reached the mesh through 18 stacks only. The stacks were replaced by M6 straps (0.288 um on a
5.4 um pitch) and M7 straps (0.544 um on 10.8 um), each via array got its own cut pitch, each macro
of the north strip got its own M5 straps on a 2.16 um pitch, and the M8 and M9 mesh went from a
20 um to an 8 um pitch, so that two straps of each rail cross every 16 um bump pad. The bump
sources were generated again from the same 50 um bump grid.

A scripted ECO stage on the routed database (``flow/top_eco.tcl``) then repairs setup and slew,
bypasses three single-load buffers that the tree builder had put in the launch clock of the
update bus (it launched at 0.91 ns against a clock mean of 0.74 ns), pads the clock of the two
``hdr_slot`` port registers to the mean of the ``clk`` registers, adds hold cells where the fast
corner leaves less than 40 ps, and reroutes only what moved. It adds or changes 1,128 cells, 876
of them hold buffers.

.. image:: images/r05_sav_top_route.png

.. list-table::
   :header-rows: 1

   * - item
     - r04
     - r05
   * - M6.W.2 / V6.S.1-2-3 markers
     - 2,649 / 166,614
     - 0 / 0
   * - static IR drop, VDD / VSS
     - 22.4 / 22.6%
     - 8.4 / 7.8%
   * - setup at SS
     - -16.1 ps, 1 endpoint
     - -4.4 ps, 12 endpoints
   * - hold at FF
     - -16.9 ps, 4 endpoints
     - -8.9 ps, 57 endpoints
   * - port skew of the hdr_slot registers at SS
     - 93 ps
     - within 35 ps
   * - slew at the scan_out[20] buffer
     - 355 ps
     - within 320 ps

Report lines of the whole run, which recorded the top's figures in ``runs/signoff.csv``::

    SIGNOFF FAIL sav_top (not signed off): 27 passed; failed: slack, record; open: ir
    PASS  levels       1 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        setup/func/SS: -0.004418 ns, u_registers.response_error to u_axi_slave.s_axi_rdata[9]
                       hold/func/FF: -0.008931 ns, hdr_valid[2] to u_pipe1/hdr_valid[0]; 57 endpoints

``slack`` and ``record`` failed also on two pending rows under which nothing failed any more (setup
in mode shift and the missing record); both rows are now removed, so the misses left are the
setup and hold items and the drop, each listed in ``signoff/pending``.

What remains open. The drop sits at a clock buffer in the north-east corner, where the largest
currents per cut are in the M5 to M6 vias (1.7 to 2.3 mA) and the M6 to M7 vias (up to 5.5 mA), at
12 and 8 ohm a cut, with 6,845 M6 by M7 crossings. More cuts need denser M7 straps and wider M6
straps, which cost signal tracks on M6 and M7, and were not tried. The hold misses are header
inputs into ``u_pipe1`` whose setup slack in the flow is about 3 ps, so hold cells alone cannot
close them. Flat timing on these databases reads -18.9 ps of setup from the padded ``hdr_slot``
port registers to their port, a cost of the padding that the top's own timing does not see.
