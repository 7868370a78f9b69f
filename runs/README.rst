Runs
====

Each row is one run of the flow at full size. Timing is at SS with 5% derate, uncertainty, scan flops
and clock gates, taken from the saved database in a fresh session. Before the clock tree the clocks
are ideal, so hold figures there are estimates. Sign-off rows give the setup slack at SS and the
hold slack at FF of the whole sign-off run, and the DRC column counts markers beyond a stock
block's. Areas are the die's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - ``sav_pipe``
     - e8f7533
     - placement
     - -20.2
     - -23.6
     - +16.2
     - 0 (trial global route)
     - not run
     - 83,114
   * - r01
     - ``sav_top``
     - e8f7533
     - placement
     - +30.4
     - 0
     - +18.4
     - 0 (trial global route)
     - not run
     - 410,400
   * - r02
     - ``sav_pipe``
     - fb27ef7
     - placement
     - +37.2
     - 0
     - +22.3
     - 0 (trial global route)
     - not run
     - 83,114
   * - r02
     - ``sav_top``
     - a9fa84f
     - placement
     - +38.0
     - 0
     - +25.2
     - 0 (trial global route)
     - not run
     - 410,400
   * - r03
     - ``sav_pipe``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +36.7
     - 0
     - +10.1
     - 0
     - 0
     - 83,127
   * - r04
     - ``sav_top``
     - fb27ef7
     - sign-off, failed
     - -16.1
     - -16.1
     - -16.9
     - 0
     - 169,263
     - 410,667
   * - r05
     - ``sav_top``
     - fb27ef7
     - sign-off, failed
     - -4.4
     - -12.8
     - -8.9
     - 0
     - 0
     - 410,667
   * - r06
     - ``sav_top``
     - fb27ef7
     - timing ECO, trial grid, not kept
     - -1.4
     - -1.6
     - +3.5
     - 0
     - 0 (router)
     - 410,670
   * - r07
     - ``sav_pipe`` revision
     - fb27ef7 and ``eco/rtl.patch``
     - sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +12.5
     - 0
     - 0
     - 83,127
   * - r08
     - ``sav_pipe``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +12.6
     - 0
     - 0
     - 83,127
   * - r08
     - ``sav_top``
     - fb27ef7
     - sign-off, failed (drop)
     - +4.3
     - 0
     - +3.1
     - 0
     - 0
     - 410,670
   * - r09
     - ``sav_pipe``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +12.6
     - 0
     - 0
     - 83,127
   * - r09
     - ``sav_top``
     - fb27ef7
     - sign-off, failed (clock pin slew)
     - +7.4
     - 0
     - +2.7
     - 0
     - 0
     - 410,667
   * - r10
     - ``sav_pipe``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +12.6
     - 0
     - 0
     - 83,127
   * - r10
     - ``sav_top``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +13.0
     - 0
     - +2.8
     - 0
     - 0
     - 410,667
   * - r11
     - ``sav_pipe``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +12.6
     - 0
     - 0
     - 83,127
   * - r11
     - ``sav_top``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +22.1
     - 0
     - +2.6
     - 0
     - 0
     - 410,667
   * - r12
     - ``sav_pipe``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +12.6
     - 0
     - 0
     - 83,127
   * - r12
     - ``sav_top``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +22.1
     - 0
     - +2.6
     - 0
     - 0
     - 410,667
   * - r13
     - ``sav_pipe``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +12.6
     - 0
     - 0
     - 83,127
   * - r13
     - ``sav_top``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +22.1
     - 0
     - +2.6
     - 0
     - 0
     - 410,667
   * - r14
     - ``sav_top``
     - fb27ef7
     - detailed route and timing ECO, flat timing
     - +3.5 (flat)
     - 0
     - +2.3 (flat)
     - 0
     - 0 (router)
     - 410,667
   * - r15
     - ``sav_pipe``
     - fb27ef7
     - detailed route, trial (branch ``lane-input-hold``)
     - +22.8 (flow)
     - 0
     - +12.9 (flow)
     - 0
     - not run
     - 83,127
   * - r15
     - ``sav_top``
     - fb27ef7
     - timing ECO and flat timing, trial on r15's partition with setup to ``scan_out`` false in mode func
     - +6.0 (flat)
     - 0
     - +0.1 (flat)
     - 0
     - not run
     - 410,667
   * - r16
     - ``sav_pipe``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +40.5
     - 0
     - +12.6
     - 0
     - 0
     - 83,127
   * - r16
     - ``sav_top``
     - fb27ef7
     - sign-off, SIGNOFF PASS
     - +6.5
     - 0
     - +1.4
     - 0
     - 0
     - 410,667
   * - r17
     - ``sav_pipe``
     - 9627f4e
     - detailed route, before the partition's timing ECO stage
     - -0.7
     - -1.3
     - +9.2
     - 0
     - 0
     - 83,127
   * - r17
     - ``sav_pipe``
     - 9627f4e
     - sign-off, SIGNOFF PASS
     - +11.3
     - 0
     - +10.3
     - 0
     - 0
     - 83,127
   * - r17
     - ``sav_top``
     - 9627f4e
     - sign-off, SIGNOFF PASS
     - +3.3
     - 0
     - +1.7
     - 0
     - 0
     - 410,667
   * - r18
     - ``sav_top``
     - 9627f4e
     - sign-off, SIGNOFF PASS
     - +3.2
     - 0
     - +2.0
     - 0
     - 0
     - 410,667

Records
-------

- ``r01_first_placement.rst``: first synthesis and placement of both levels, the cell counts that set
  ``LANES`` and the long paths that call for RTL changes.
- ``r02_timing_fixes.rst``: the top's retiming stages and the compare at the bucket read pins.
- ``r03_pipe_signoff.rst``: the routed partition through three sign-off runs to SIGNOFF PASS.
- ``r04_top_signoff.rst``: the routed top and the causes of its failed sign-off.
- ``r05_top_grid_eco.rst``: the top's grid with M6 and M7 straps and the timing ECO.
- ``r06_top_grid.rst``: the top grid sized from a current budget, a trial that lowered the drop to
  2.9% and 4.1% but cost setup, and is not kept.
- ``r07_eco.rst``: the invalid-length revision mapped onto the routed partition.
- ``r08_clock_balance.rst``: the partition's strap pitch, the top's clock groups and trunk, routed
  parasitics, and the trunk branch skew that flat timing still reads.
- ``r09_top_grid_trunk.rst``: the top grid from the drop analysis, the trunk split, the header and
  crossing hold cells of the timing ECO, and the release run.
- ``r10_clock_groups.rst``: the top's clock groups split by place, three attempts at flat timing on the
  header inputs, and the release run.
- ``r11_header_flavors.rst``: the header inputs settled in flat timing by the flavors of their top
  cells, and the release run.
- ``r12_release.rst``: the release run with the revision's top signed off alone after memory ran out,
  the frozen item tried again, the SLVT share read on the final layouts, and the base top with
  ``--release``.
- ``r13_release.rst``: the first ``make signoff`` that ran all four configurations to their end, with
  r12's figures, and both partitions and the base top with ``--release`` on its build.
- ``r14_views_with_variation.rst``: views whose checks carry the block's own variation, port slack
  through the views against flat timing, flat timing in mode shift, and the header capture flops
  inside the partition.
- ``r15_lane_input_hold.rst``: the header window taken apart path by path, the lane inputs' hold delay
  moved ahead of their fanout in the partition, and the top's trials on it (not released).
- ``r16_release.rst``: release 1.1, the first ``make signoff`` with views that carry the block's
  variation, the view-against-flat table in modes func and shift, and the lock item run alone.
- ``r17_release.rst``: release 1.2, the top's mend for short reset pulses, the SRAM checks derated,
  the partition's timing ECO stage, routed reports and header budgets one corner at a time.
- ``r18_release.rst``: release 1.3, the top's view against flat timing on the scan inputs of
  ``u_pipe2`` and the buffers next to the top's input ports.
