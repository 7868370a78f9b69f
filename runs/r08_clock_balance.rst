r08: partition grid, top clock balance and routed parasitics
=============================================================

Run r05 left the partition's drop at 0.49% against its 0.5%, hold misses of 8.9 ps at FF on 57
header inputs of ``u_pipe1``, a setup miss of 4.4 ps on the AXI read data, 1,128 cells in the top's
timing ECO and flat timing at -18.9 ps. This record covers the runs that traced those to their causes.

Partition grid
--------------

The partition's worst drop sat at the large clock buffers in the spine, in the M1 and M2 rails
halfway between two M5 straps. The rails, not the straps, carry the drop, so the M5 strap pitch went
from 2.7 to 1.35 um. The drop fell to 0.20% on VDD and 0.22% on VSS, which leaves 0.28% of the
partition's share for the revision's few cells, and the partition's sign-off passed again with setup
+40.5 ps and hold +13.0 ps.

Clock arrival at the top
------------------------

The top's registers sit in groups, the registers behind one clock gate or on one tree net. Their mean
arrivals at SS ranged from -136 to +124 ps around the top's mean: the tree builder strung single-load
buffers behind clock gates (about 20 ps a stage), and ungated registers came early. The top ECO now
removes single-load buffer chains between tree buffers and pads each group to the mean, which left
the groups within -12.6 to +9.7 ps. The ``hdr_slot`` port registers get their pad in the clock tree
stage instead of after routing.

The header hold misses of ``u_pipe1`` came from the trunk. The common path from the root ran down the
same column as the north pair branch, and its coupling made ``u_pipe0`` and ``u_pipe1`` 17 ps later
than the south pair at FF. The common path now has its own column 5 um east of the branches, and the
trunk wires a spacing of eight times the minimum.

Parasitics
----------

After those changes the flow met timing while sign-off read the clk to ``s_axi_aclk`` crossings
34 to 37 ps apart from the flow. The router's own extraction of the routed def gave the long trunk
nets 11 to 13% less capacitance than sign-off's (64.1 against 72.3 fF on ``clock_trunk_pairs``) and
no via resistance, so the flow saw the trunk 26 to 39 ps faster. Routed parasitics now come from
OpenROAD's extraction of the written def, with the platform's via resistances, and the partition's
flow figures then equal sign-off's (+40.5 and +13.0 ps).

Result
------

.. image:: images/r08_sav_top_route.png

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - this run
   * - partition static IR drop, VDD / VSS
     - 0.49 / 0.49%
     - 0.20 / 0.22%
   * - top setup slack, func, SS (sign-off)
     - -4.4 ps
     - +4.3 ps
   * - top hold slack, func, FF (sign-off)
     - -8.9 ps
     - +3.1 ps
   * - cells new or changed by the top ECO
     - 1,128
     - 2,188
   * - flat timing, setup at SS / hold at FF
     - -18.9 / +6.6 ps
     - -4.3 / -10.5 ps

Sign-off's timing checks on the top (``--only timing``) passed every slack item, and the three
pending rows of top slack were removed::

    FAIL  slack        42 of 45 items passed
            fail pending/setup/func/SS: nothing fails under the pending row sav_top:slack:setup/func/SS: remove the row
    figures: period_ns=0.709 setup_slack_ns=0.004305 hold_slack_ns=0.003109 timed_endpoints=16874

The ECO's cell count rose, because the group pads are clock buffers and hold cells now go where the
routed parasitics show them.

Branch balance, not kept
------------------------

Flat timing still fails on header inputs, hold into ``u_pipe0`` and ``u_pipe1`` at FF and setup into
``u_pipe2`` at SS. Through the views the top reads the same paths with setup slack of +47 ps into
``u_pipe0`` and ``u_pipe1`` but +15 ps into ``u_pipe2``, and the partitions' ``clk`` pins show why::

    u_pipe0/clk  (clk ^) r 415.62:471.54      u_pipe2/clk  (clk ^) r 389.87:443.38
    u_pipe1/clk  (clk ^) r 416.40:472.33      u_pipe3/clk  (clk ^) r 385.40:438.42

The north pair branch is 28 ps later at SS and 15 ps at FF. Its wires have the same length on the
same layer as the south ones (226.6 and 226.8 um of M7), but ``clock_trunk_turn_0`` carries 41.3 fF
of wire capacitance against 31.0 fF on ``clock_trunk_turn_1``. Within 6 um of the branch column the
north half has 16,600 um of parallel M5 and M7 wiring against 10,400 um in the south: the north
strip's nets come down the east margin there, and a stretch of the common path
(``clock_trunk_common_2``) runs 0.75 um beside the branch.

Two fixes were tried on this database and neither was kept:

- A trunk spacing of 32 times the minimum in place of 8 made the skew worse, 62 ps at SS, and setup
  fell to -16.0 ps in the flow, because the signal wires it pushed aside crowded the north half more.
- Padding the earlier pair branch in the top ECO (one ``BUFx4`` ahead of ``clock_trunk_pair_1``) left
  the pins within 6.2 ps. Flat hold improved from -10.5 to -4.3 ps, but flat setup fell from -4.3 to
  -16.4 ps, because flat timing takes the header budgets from the register nearest the mean of all
  ``clk`` registers, which then lay in ``u_pipe2`` and moved later with the pad. The top's own hold at
  FF also fell to -1.5 ps in the flow on the AXI crossing.

The database of this record is the one without either change. The branch's coupling stays the cause
of the flat timing miss, listed in ``signoff/pending``. A fix would keep the north strip's nets out
of the trunk's half of the east margin by a routing blockage, or build the two pair branches on
mirrored tracks with the common path outside the margin, and it needs its own run.
