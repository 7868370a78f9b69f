Erica-SAV integration notes
===========================

Erica-SAV (``sav_top``) is a hard block of 409.86 x 1,001.97 um on ASAP7. It routes signals on M1 to M7
and carries its power mesh on M8 and M9, so the chip routes nothing across its outline. Headers
enter on the west edge and verdicts leave on the east edge, both in lane order from north to south.
AXI4-Lite, clocks and resets are on the north edge, and scan and ``test_mode`` on the south edge.
Ports, registers and cycle timing are defined in the *Erica-SAV interface*, and the floorplan,
budgets and reset sequences in the *Erica-SAV specification*.

Supplies
--------

VDD and VSS are fed from bumps over the block onto its M9 straps. The block's drop analysis assumes
each rail's bumps on a 50 um grid, VDD and VSS offset by half a pitch (*Erica-SAV specification*,
section Supply bumps). A chip bump map with a coarser grid over the block must be checked against
the top's share of the drop limit, which is 2.5% of the supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source and relation
   * - ``clk``
     - 1.41 GHz (709 ps)
     - core clock
   * - ``s_axi_aclk``
     - 705 MHz (1,418 ps)
     - ``clk`` divided by two in the chip's clock generator, with rising edges aligned with
       rising edges of ``clk`` at the block's pins
   * - both, mode ``shift``
     - 100 MHz (10 ns)
     - scan shift

The block times every crossing between the two clocks as a single-cycle path of one core period,
so the clocks must come from one source. Any offset between their rising edges at the pins beyond
the setup uncertainty (20 ps on ``clk``, 40 ps on ``s_axi_aclk``) and the hold uncertainty (10 ps)
is not covered. Both clocks must run while either reset is asserted, because every register but
the reset synchronizers resets synchronously.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are active low and may
be asserted at any time, in either order, without a clock edge. Release is synchronous. A pulse
of any width that meets the clear pin's minimum resets the whole domain. The logic leaves reset
at the 5th edge after the release at the earliest, the AXI responses are held low from the fall,
and a transfer presented after the release waits until the slave's reset has ended.

.. list-table::
   :header-rows: 1

   * - reset
     - what stops
     - what goes on
   * - ``rst_n``
     - lookups, verdicts, counters, the apply engine and AXI transfers, until initialization ends
       at ``E0 + 272`` (``E0`` is the first ``clk`` edge that samples ``rst_n`` high)
     - nothing in the core. SRAM contents are kept, but the roots come out invalid.
   * - ``s_axi_aresetn``
     - the AXI slave. A pending request and an uncommitted batch are dropped.
     - lookups, verdicts, counters and a batch already committed

At power-up both resets are asserted with the clocks running and can be released in either order.
Software then reads ``STATUS``, where ``reset_seen`` is set, and writes 1 to it, which also empties
the journal and clears the staged roots. After a core reset every verdict is not-found with
action 0 until software has committed the tables again.

Parser interface
----------------

The top drives ``hdr_slot`` from a register. ``hdr_slot[0]`` is the phase of the current cycle and
alternates every cycle. ``hdr_slot[1]`` is high when headers are accepted. The parser presents a
header for lane ``l`` of every pipe only in a cycle with ``hdr_slot[0] = l`` and ``hdr_slot[1] =
1``, and the block samples it at the edge that ends the cycle. There is no backpressure.

Because the phase alternates, the parser can decide in one cycle, from ``hdr_slot`` of that cycle,
which lane's header it registers for the next cycle, whose phase is the other one. The block gives
``hdr_slot`` an output delay of 320 ps and takes headers with an input delay of 280 ps, both
counted from the clock edge.

.. list-table::
   :header-rows: 1

   * - rule
     - outcome when broken
   * - a header only in its lane's phase
     - the header is dropped, gets no verdict and sets ``STATUS.phase_error``
   * - a header only while ``hdr_slot[1]`` is high
     - the header is ignored without an error
   * - at least one slot in eight idle on every lane
     - table updates, overlay drains and counter reads are delayed without bound

With ``LANES = 1`` only cycles with ``hdr_slot[0] = 0`` carry headers. After a core reset the first
header can be sampled at ``E0 + 273``.

Traffic manager interface
-------------------------

A header sampled at edge 0 gets its verdict on ``vrd_valid`` and ``vrd_data`` of the same lane from
edge 33 for one cycle, and the traffic manager samples it at edge 34. The latency is 34 cycles for
every lane, table content and traffic pattern. The verdict carries the header's tag, so verdicts of
one lane arrive in header order. ``vrd_data`` is undefined while ``vrd_valid`` is low. The block
drives the verdicts with an output delay of 320 ps.

After ``rst_n`` falls, verdicts of lookups already in the lanes can still appear, complete and
correct, and ``vrd_valid`` is sampled low from the 8th edge. Lookups cut off by the reset get no verdict, so
the traffic manager must release their buffer space on a core reset. An AXI reset does not affect
the verdicts.

AXI4-Lite at reset
------------------

.. list-table::
   :header-rows: 1

   * - condition
     - slave behaviour
   * - ``rst_n`` low, or initialization not ended
     - no transfer is accepted from the 4th edge of ``s_axi_aclk`` after the fall, and a transfer
       in flight ends with SLVERR and no effect, or with OKAY if the core served it before its
       reset
   * - ``s_axi_aresetn`` low
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the fall, and ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are sampled low from the 3rd edge of ``s_axi_aclk``.
       A transfer accepted before the fall gets no response.
   * - ``s_axi_aresetn`` released
     - the first handshake is sampled at the 5th edge of ``s_axi_aclk`` at the earliest, for a
       pulse of any width
   * - both released, initialization ended
     - one transfer at a time, a write before a read presented together

A master that holds its valids until the slave is ready needs no wait of its own after either reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - mode ``func``
     - mode ``shift``
   * - ``scan_en``
     - 1
     - low
     - high
   * - ``test_mode``
     - 1
     - low
     - high, every clock gate held open
   * - ``scan_in``, ``scan_out``
     - 34
     - not used, ``scan_out`` is not timed
     - bit ``8p + c`` is chain ``c`` of pipe ``p``, bit 32 the top's ``clk`` chain and bit 33 its
       ``s_axi_aclk`` chain

In mode ``shift`` both clocks run at 10 ns, and the tester drives ``scan_in`` and strobes
``scan_out`` at 4 ns, 40% of the cycle. The chains of each pipe lie inside its partition, and the
two top chains never mix clocks. Chain lengths are those of the stitched netlist.

Views
-----

``make handoff`` builds the hand-off views of both levels and gathers them in ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - corners or modes
     - build output
   * - GDS
     - ``sav_top``, ``sav_pipe``
     -
     - ``gds/sav_top.gds``, ``gds/sav_pipe.gds``
   * - LEF abstract
     - ``sav_top``, ``sav_pipe``
     -
     - ``lef/sav_top.lef``, ``lef/sav_pipe.lef``
   * - Liberty
     - ``sav_top``, ``sav_pipe``
     - slow (SS), typical (TT), fast (FF)
     - ``lib/NAME_slow.lib``, ``lib/NAME_typical.lib``, ``lib/NAME_fast.lib``
   * - netlist
     - ``sav_top``, ``sav_pipe``
     -
     - ``netlist/sav_top.v``, ``netlist/sav_pipe.v``
   * - SPEF
     - ``sav_top``, ``sav_pipe``
     - slow, typical, fast
     - ``spef/NAME.slow.spef``, ``spef/NAME.typical.spef``, ``spef/NAME.fast.spef``
   * - SDC
     - ``sav_top``, ``sav_pipe``
     - ``func``, ``shift``
     - ``sdc/NAME.func.sdc``, ``sdc/NAME.shift.sdc``, and ``sdc/scan_free.sdc``, which the layout
       steps read after mode ``func``

Each Liberty view is written in a session that holds one corner, from the mode ``func``
constraints without their driving cells, with the routed clock tree's latency in its arcs. The
constraints keep their 5% derates, so every setup and hold check of a view already holds the block's
own on-chip variation, on its clock tree and on the logic behind the pin. The clock-to-output arcs
are written without derate, because the writer takes no derate into delay arcs and one table cannot
hold an early and a late delay.

The level above must therefore derate a view's delay arcs as it derates any cell, and must never
derate its checks (``set_timing_derate -cell_check``). The top's own constraints follow that rule.
Their 5% derates name no kind, so they scale the delays of cells and wires, the partition's
clock-to-output arcs among them, and leave every check alone. Read this way, each port of both levels
reads through the views within 2 ps of flat timing or worse (``make view-against-flat``).

Margins
-------

The figures are sign-off's in release 1.3, run r18: one ``make signoff`` on a clean checkout of
commit f6102ba that built both levels and both revisions and signed off all four, and flat timing's
on the same databases. DRC margin is counted in markers
beyond a stock block's. A figure marked (est.) ends at an SRAM or register file, whose views have
one typical corner, and is an estimate.

.. list-table::
   :header-rows: 1

   * - level and revision
     - setup slack at SS
     - hold slack at FF
     - static IR drop
     - DRC
     - verdict
   * - ``sav_pipe``, base
     - +11.3 ps (est.)
     - +10.3 ps
     - 0.20% VDD, 0.21% VSS (limit 0.5%)
     - 0
     - SIGNOFF PASS (r18)
   * - ``sav_pipe``, invalid-length
     - +11.3 ps (est.)
     - +10.3 ps
     - 0.20% VDD, 0.21% VSS (limit 0.5%)
     - 0
     - SIGNOFF PASS (r18)
   * - ``sav_top``, base
     - +3.2 ps
     - +2.0 ps
     - 2.24% VDD, 2.23% VSS (limit 2.5%)
     - 0
     - SIGNOFF PASS (r18)
   * - ``sav_top``, invalid-length
     - +3.2 ps
     - +2.0 ps
     - 2.24% VDD, 2.23% VSS (limit 2.5%)
     - 0
     - SIGNOFF OPEN, frozen only (r18)
   * - flat, base, mode func
     - +4.9 ps
     - +1.6 ps
     -
     -
     - FLAT TIMING PASS (r18)
   * - flat, base, mode shift
     - +688.7 ps
     - +1.6 ps
     -
     -
     - FLAT TIMING PASS (r18)

The partition's worst setup ends at a level SRAM's write-data pin and is an estimate. The worst
paths into SRAMs and register files, from the routed reports of r18 and all estimates, read
+11.3 ps setup and +16.8 ps hold in the partition and +18.5 ps setup (a journal SRAM's enable) and
+84.7 ps hold (a counter register file) at the top. The SRAMs' setup and hold times are derated by
10% in every mode at both levels, so those checks read 55 ps.

The top's worst setup (+3.2 ps, ``hdr_key[486]`` into pipe 3) and worst hold (+2.0 ps,
``hdr_valid[6]`` into pipe 3) are both on header inputs, through the views. Flat timing reads the
header inputs at +4.9 ps of setup and +1.6 ps of hold, so the header window below is the top's true
margin. The top keeps 0.26% of its drop share, and its worst clock pin reads 36.7 ps of slew at TT
against 60 ps.

The partition keeps 15 ps of hold margin in its own repair, and its drop leaves 0.29% of its share
for later changes. ``signoff/pending`` lists the open items with their causes.

Inside the partition each ``hdr_valid`` input has a narrow window between its setup into the update
error flag and its hold into the lane's occupied flag. The cause is in the partition: the hold
repair puts the delay that the short ``hdr_slot`` paths need on the D nets of those flags, which
every ``hdr_valid`` path shares (run r15). The top's flow settles the flavors of the cells on each
header input in flat timing (``flow/header_flat.tcl``) to share the window out, with each corner's
budgets counted from the top's register nearest that corner's mean, as sign-off counts them. The
chip can time every port of ``sav_top`` through the partitions' views: ``make view-against-flat``
and ``make view-against-flat-shift`` find no port that reads more than 2 ps better through them than
flat (run r18). Through the top's own view no input reads more than 0.3 ps better than flat, and
every output reads 20 to 90 ps more pessimistic, since in the chip's wrapper it gets no reconvergence
credit against the top's reference register. The view gives each input the wire of its port net as
pin capacitance, so the top's timing ECO stage puts a buffer next to every data input whose net
reaches more than 20 um from the port, and no input pin of the view exceeds 2.0 fF.

The SDC files source the sign-off command's constraint helper, which places each port budget at the
mean clock arrival of the level's registers. A chip flow without it gives the same budgets with
``-reference_pin`` on a register at that mean, or with the mean latency as clock latency of the budget.

Revisions
---------

The invalid-length revision changes only the next-state logic of the verdict state inside the
partition: 11 gates added and 3 removed, none moved, no flop added, and the outline, pins, SRAM
placement and clock tree of the base partition unchanged. Its views differ from the base ones only
in the arcs through that logic. The top's database, netlist and parasitics are the base ones. The
verdict's state field can then read 3 (invalid-length), and the action table and the counters use
their existing rows for state 3. ``make handoff`` writes the base views to ``build/handoff`` and the
revision's to ``build/handoff/revision``.
