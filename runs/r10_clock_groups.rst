r10: clock groups split by place, and flat timing at the header inputs
======================================================================

The release run r09 failed both tops on the slew of six clock pins at TT, and flat timing missed setup
on the header inputs. This record covers the fix of the first, three attempts at the second, and the
release run on commit bb45f81.

Clock pin slew
--------------

The top's clock tree stage pads each group of registers that one tree net drives to the partitions'
mean. The pad of such a group stood at the group's first register. One group held eight status
registers of the apply engine and the register block, placed in the west margin between y = 728 and
797 um, and a channel stage of ``g_channel[1]`` at y = 689 um. Its ``BUFx12f`` pad stood at the channel
stage, so one net ran 108 um up the margin, and the flow's own analysis at TT read 72.3 ps at
``u_apply.busy_seen[2]``, the figure that sign-off had read. Six more group nets had a half perimeter
over 60 um, the worst of them at 57 ps.

A net's group pad now stands at the middle of its registers' bounding box, and a group whose half
perimeter is over 60 um is cut at its widest gap along its longer side until every part fits, with a
pad for each part. The clock tree stage cut seven groups into 14 parts. Sign-off's worst clock pin slew
at TT is now 33.0 ps. The top's flow reads setup +14.6 ps and hold +3.7 ps after the timing ECO, with
2,666 cells new or changed (r09: +4.4 ps, +2.7 ps and 1,204).

Flat timing
-----------

Flat timing reads each ``hdr_valid`` input against two endpoints inside the partition: setup into
``upd_error``, whose path holds two delay cells of the partition's hold repair (85 ps at SS, placed for
``hdr_slot``), and hold into the lane's ``occupied`` flag. Between them each input has a window of 1 to
9 ps in flat timing. The flow's views read the same inputs 8 to 14 ps better in setup and 23 to 27 ps
better in hold, at all 584 header inputs in r09 and in this run, because they leave out the 5% derate
of the partition's own tree. The input delay counts from one register at the die's mean arrival, in
another partition than the capturing one, so the trunk's 420 ps lie on clock paths of both ends whose
derate is not credited back, and that takes most of the window. The ``upd_error`` register reads 32 ps
ahead of the partition's mean at SS after routing, but within 7 ps of it on placement estimates.

Three attempts, none kept:

- Header windows in the timing ECO. Each header input's chain of top cells was balanced by flavor
  changes and hold cell removal against the measured gaps. A cell with a new master loses its nets'
  extracted parasitics in the flow's session, so every change read about 11 ps better than it was,
  and flat timing read -9.2 ps of setup and -0.8 ps of hold. With hold cells added as well, whose nets
  had no parasitics either, it read -24.1 ps.
- ``hdr_slot`` padded on its own net in the partition, so that the hold repair would leave the data pin
  of ``upd_error`` alone. The repair then padded ``hdr_valid`` at its port for the ``occupied`` flags, the
  header's path inside the partition stayed at 213 ps, and flat timing read -18.5 ps.
- The ``upd_error`` register padded to the mean as a port register, with the timing ECO's hold margin
  on header inputs raised to the measured gap. The register got no pad on placement estimates, and the
  rebuilt partition left a scan output of ``u_pipe0`` at -88.6 ps in the top's global route, so the
  top was not finished.

Flat timing stays in ``signoff/pending``. A fix needs the partition's clock to ``upd_error`` balanced on
routed parasitics, or the phase error taken a cycle later in the RTL, which is frozen.

Release run
-----------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit bb45f81 rebuilt both levels
and both revisions to GDS and ran the four configurations and the project's own checks in 1 h 54 min,
and ``runs/signoff.csv`` holds its figures::

    SIGNOFF PASS sav_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sav_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN sav_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
    PASS  clocks       16 of 16 items passed, 3248 s
            slew/func/TT: 33.022 ps (at most 60), u_counters.g_pipe[3].u_counter.stored[3]$_DFF_P_/CLK; 0 of 2967 pins over
    PASS  ir           2 of 2 items passed, 3952 s
            drop/VDD: 2.397 % (at most 2.5), 16.8 mV at clock_macro_buffer_11 (366.012, 998.19)
            drop/VSS: 2.2274 % (at most 2.5), 15.6 mV at u_pipe3 (205.066, 119.069)
    flat final slow setup: wns -12.3 ps, tns -25.7 ps
    flat final fast hold: wns -0.3 ps, tns -0.3 ps

The revision's top keeps its frozen item open: sign-off 1.6d again refused a start that equals the
final layout. Every other own check passed: scan shift, four-state, equivalence of both levels and of
the revision, the revision's bench, the floorplan and scan targets and the SLVT share (7.1% at each
level). ``make handoff`` then built the views of both levels and both revisions from the same build
in one minute.

.. image:: images/r10_sav_top_route.png

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - this run
   * - worst clock pin slew of the top at TT (sign-off)
     - 72.3 ps
     - 33.0 ps
   * - top setup at SS / hold at FF (sign-off)
     - +7.4 / +2.7 ps
     - +13.0 / +2.8 ps
   * - top drop VDD / VSS (sign-off)
     - 2.38 / 2.23%
     - 2.40 / 2.23%
   * - flat timing, setup at SS / hold at FF
     - -6.8 / +2.7 ps
     - -12.3 / -0.3 ps
   * - cells new or changed by the top's timing ECO
     - 1,204
     - 2,666
