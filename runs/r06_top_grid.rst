r06: a top grid sized from a current budget, not kept
=====================================================

Run r05 left the top with a static drop of 8.5% on VDD and 7.9% on VSS, against the top's share
of 2.5%. Sign-off's drop analysis puts each partition's current at the middle of its M5 pins, so
345 mA per rail enter every partition along one row. On the r05 grid that row was fed by M7
straps every 10.8 um through V6 arrays of 6 cuts, and by M6 straps of 0.288 um, which left 26.6 to
29.5 mV (3.8 to 4.2%) at the partitions' pins on VDD. The hot V6 arrays on those rows carried
4.7 mA against a mean of 0.23 mA over the 6,845 crossings. The clock buffer in the north-east corner
saw more, because the two corner bumps carried 30 and 37 mA, and the top rows between the
register files reached M5 through a single strap per gap.

The trial grid halved the M7 pitch to 5.4 um, the M6 straps widened to 0.544 um, the V6 arrays filled at an
80 nm pitch (49 cuts, 48 nm apart, against the deck's 45 nm), the top's M5 pitch halved to 2.7 um,
and widened the M8 and M9 straps to 1.92 um on a 6 um pitch, with the V6 and V8 cut pitches taken
from the settings. In ``flow/sav_top.settings.tcl`` that is ``strap_pitch 2.7``, ``ladder_width
0.544``, ``riser_pitch 5.4`` and ``riser_offset 2.7``, ``mesh_width 1.92``, ``mesh_spacing 1.08``
and ``mesh_pitch 6.0``, and ``-cut_pitch {0.08 0.08}`` between M6 and M7. The bump sources were
generated again for the new M9 straps (420 VDD and 399 VSS points).

The drop maps show VDD on a fixed scale from 0 to 60 mV, the worst cell in each 1 um bin, with
each partition's drop drawn across the row where the analysis feeds it. ``scripts/drop_map.py``
draws them from the sign-off drop check's voltage file.

.. image:: images/r06_drop_vdd_before.png

.. image:: images/r06_drop_vdd_after.png

.. list-table::
   :header-rows: 1

   * - item
     - r05 grid
     - M6, M7, V6 and M5 only
     - r06
   * - static drop VDD / VSS
     - 8.52 / 7.85%
     - 5.16 / 5.34%
     - 2.87 / 4.12%
   * - drop at the partitions' pins, VDD (mV)
     - 26.6 to 29.5
     - 19.6 to 22.1
     - 8.3 to 15.1
   * - drop at the partitions' pins, VSS (mV)
     - 21.0 to 28.1
     - 11.9 to 20.6
     - 8.9 to 15.6
   * - router markers after the timing ECO
     - 0
     - 0
     - 0
   * - setup / hold after the timing ECO (flow)
     - +4.3 / +5.4 ps
     - +4.1 / +4.9 ps
     - -1.4 / +3.5 ps

Report lines of the sign-off drop check on r06::

    fail drop/VDD: 2.8731 % (at most 2.5), 20.1 mV at clock_macro_buffer_13 (392.31, 998.19)
    fail drop/VSS: 4.1171 % (at most 2.5), 28.8 mV at clock_macro_buffer_13 (392.31, 997.92)

The straps take about 24% of the M6 and M7 tracks, against 12 to 14% before. The top's own
signals cross a partition on at most 92 M7 tracks and about 30 M6 tracks, and global routing
shows no overflow, with M6 at 0.9% and M7 at 1.6% of their resources in use.

The trial grid is not in the released database. It still misses the limit, it cost 5.7 ps of
setup in the top's flow, and only the drop check ran on it. The released top keeps the r05 grid,
whose drop this session's build reads at 8.52% and 7.85%.

What remains open. The drop is still over 2.5% in the north-east corner, and VSS is worse than VDD
there because the nearest VSS bump is 48 um away. Only the drop check was run on this grid. DRC,
LVS and the whole sign-off were not run, so the new V6 arrays and the wide M8 and M9 straps are
checked against the deck's rules by their sizes only. The ECO'd top misses setup in the flow by
1.4 ps.
