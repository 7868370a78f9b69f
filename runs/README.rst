Runs
====

Each row is one run of the flow at full size. Timing is at SS with 5% derate, uncertainty, scan flops
and clock gates, taken from the saved database in a fresh session. Before the clock tree the clocks
are ideal, so hold figures there are estimates. Areas are the die's.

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

Records
-------

- ``r01_first_placement.rst``: first synthesis and placement of both levels, the cell counts that set
  ``LANES`` and the long paths that call for RTL changes.
