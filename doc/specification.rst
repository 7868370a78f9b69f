Erica-SAV specification
=======================

Erica-SAV is the source-address filter of a peering line card's forwarding chip. Each packet
header is checked against the peers' customer-cone routes and the validated ROA payloads of RPKI,
and the block returns a verdict with the route origin validation state and a flowspec-derived
action. The block is built on ASAP7 and runs at 1.41 GHz. Ports, registers, table formats and
cycle numbering are defined in the *Erica-SAV interface*, which this specification refers to
instead of repeating its tables.

The RTL is frozen at commit 9627f4e. A later change to it needs a reason from a report, a review
or a failing test. The only change since the first freeze (fb27ef7) is the top's handling of short
reset pulses, which the short-pulse cases of the bench run ``axi_reset`` failed
before it.

.. list-table::
   :header-rows: 1

   * - item
     - name
     - description
   * - top level
     - ``sav_top``
     - AXI4-Lite slave, journal, apply engine, counters, clock roots and reset synchronizers
   * - partition
     - ``sav_pipe``
     - one pipe with two lanes, hardened once and placed four times as ``u_pipe0`` (north) to
       ``u_pipe3`` (south)
   * - core clock
     - ``clk``
     - 1.41 GHz, period 709 ps
   * - AXI clock
     - ``s_axi_aclk``
     - 705 MHz, ``clk`` divided by two with aligned rising edges
   * - resets
     - ``rst_n``, ``s_axi_aresetn``
     - active low, asserted asynchronously, synchronized into each clock domain
   * - modes
     - ``func``, ``shift``
     - ``shift`` runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` high
   * - sizing
     - ``LANES``
     - package constant in ``sav_pkg``, 2 in this revision, accepted range 1 to 2

Normal operation
----------------

Each pipe serves two 400GbE peering ports, one lane each, so the block has eight lanes. A lane
takes a 72-bit header key without backpressure and returns a 51-bit verdict 34 cycles later. The
key carries the upper 48 bits of the source address (an IPv4 source sits in the upper 32 of them),
the family, the peer and a tag that is copied into the verdict.

A lane accepts one header every two cycles. Each of its level SRAMs serves the route walk and the
ROA walk of one lookup in consecutive cycles, so one header per two cycles keeps every level SRAM
busy. The two lanes of a pipe share the route result, bucket and action SRAMs, which each lookup
reads once, and they use them in alternate cycles. The lanes therefore run in opposite phases, and
the top tells the parser the phase of every cycle on ``hdr_slot``.

Software maintains the tables through the AXI4-Lite port. Row writes are collected in a journal
and made visible together by a commit, and they reach the SRAMs in idle header slots. A lookup
always sees one committed batch whole. The top also keeps a 64-bit packet counter for every pipe,
peer and state.

Lookup
------

Each pipe holds two stride-4 tries, one of routes with their origin AS and one of ROAs (prefix,
maximum length, AS). Both tries, for both families, share the same twelve level SRAMs of a lane.
Level ``k`` covers address bits ``47 - 4k`` to ``44 - 4k``. Both lanes hold identical copies of
the pipe's tries, so a level write goes to both lanes.

Each lane keeps four root registers: route and ROA roots for IPv4 and for IPv6. The key's family
bit selects the pair that starts the walks, so IPv4 and IPv6 tables never meet although they share
the SRAMs.

A level takes two cycles for each walk. In the read cycle the level SRAM returns a row, and the
slot and the stored child count of the key's nibble group are selected. In the decode cycle the
count of at most three child bits below the nibble and the child base are added to form the next
level's row and slot, which drive the next SRAM's address. The child index is the loop that sets
the clock, so its work is split across both cycles. The internal-bitmap match and the result index
lie off that loop and are pipelined beside it. The route walk runs one cycle ahead of the ROA walk
in the same SRAM.

The route walk keeps the result index of its deepest matching node. The ROA walk keeps the bucket
index of every ROA node it passes, one for each level. After level 11 the route result gives the
covering route's length ``L`` and origin AS. One cycle then picks the bucket of the deepest ROA
node at a depth of at most ``min(L, 44)``, and the bucket is read. Its five entries are compared in
parallel:

* an entry covers the route when it is valid, its prefix length is at most ``L`` and its stored
  low prefix bits match the key,
* an entry matches when it covers, its AS is nonzero and equal to the origin, and its maximum
  length is at least ``L``,
* the state is valid if an entry matches, otherwise invalid if an entry covers, otherwise
  not-found.

A lookup without a matching route, or without a ROA node on its path, is not-found. The exact
rules are those of the *Erica-SAV interface*, section Lookup. The action table of the pipe, read at
``{peer, state}``, gives the 32-bit action of the verdict. The base revision produces only states
0 to 2, but every table and counter indexed by state has room for state 3 (invalid-length).

Table formats
-------------

The bit positions are given in the *Erica-SAV interface*, section Table formats. The choices
behind them are summarized below.

.. list-table::
   :header-rows: 1

   * - structure
     - size and capacity
     - reason
   * - trie node, levels 0 to 10
     - 64 bits, two slots to a 128-bit row, 512 slots per level and lane, 9-bit pointer
     - software allocates slots to any trie and family, so one SRAM set serves all four tries
   * - stored child counts
     - counts after child bits 3, 7 and 11, 11 bits in the node
     - the decode cycle adds at most three bits to a stored count instead of counting up to 15,
       which keeps the child-index loop within the 709 ps period
   * - trie node, level 11
     - 31-bit internal bitmap for lengths 44 to 48, no children
     - a /48 is the longest prefix of the key, and a level-11 node with only lengths 44 to 47
       could not store it
   * - route result
     - 42 bits, three to a row, 4 banks of 256 rows, 3,072 results
     - three results fill 126 of 128 bits, and the bank and row are the index divided by three
   * - ROA bucket
     - 256 bits in a pair of SRAMs read together, 5 entries of 49 bits, 512 buckets
     - five entries take 245 bits, and the 4-bit low prefix field reaches from depth 44 to /48
   * - maximum length in a bucket entry
     - 6 bits, stored as ``min(maxLength, 48)``
     - a route is at most /48, so the clamp leaves every compare unchanged and keeps a
       maximum length of 64 from wrapping to 0
   * - action table
     - 256 rows of 32 bits per pipe at ``{peer, state}``
     - 64 peers and four states, state 3 included for the ECO

Software computes the child counts and stores ROAs of covering ancestors in every deeper bucket on
their path, up to five entries a bucket. A result index beyond 3,071 is a software error and has
no defined outcome.

Lane phase and hdr_slot
-----------------------

``hdr_slot[0]`` gives the phase of the current cycle and alternates every cycle. In a cycle with
``hdr_slot[0] = l`` lane ``l`` of every pipe may present a header, which is sampled at the next
edge. ``hdr_slot[1]`` is high when headers are accepted, and is low during core reset and
initialization. A header presented in the phase of another lane is dropped, gets no verdict and
sets ``STATUS.phase_error``. A header presented while ``hdr_slot[1]`` is low is ignored. With
``LANES = 1`` only cycles with ``hdr_slot[0] = 0`` carry headers.

The lanes are half-rate interfaces on the full-rate clock, so ``hdr_slot`` carries their phase
across the boundary. The top drives it from a register and keeps one copy of that register for
each partition. Each copy toggles on its own and loads the same accept term, so all copies hold the
port's value in every cycle.

A slot is a cycle in which a lane may present a header, and a slot without an accepted header is
idle. The parser leaves at least one slot in eight idle on every lane. Table writes, root switches,
overlay drains and counter reads wait for idle slots. With one slot in eight idle a lane has an idle
slot within every 16 cycles.

Latency
-------

Edge ``n`` is the rising edge of ``clk`` at which a register captures. The header is sampled at
edge 0.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - header registered at the partition's west edge
   * - ``2k + 1``
     - route node address of level ``k`` latched into level SRAM ``k`` (``k`` = 0 to 11)
   * - ``2k + 2``
     - ROA node address of level ``k`` latched into the same SRAM
   * - 25
     - route result index registered
   * - 26
     - route result address latched (bank and row from the index)
   * - 27
     - slot selected at each result pair's read pins, length and origin registered per pair
   * - 28
     - the pair chosen, route length and origin registered
   * - 29
     - bucket address latched (the length picks the ROA level), length and origin copied to each
       bucket pair
   * - 30
     - five entries compared at each bucket pair's read pins, per-entry covers, origin-match and
       length-fit registered
   * - 31
     - the pair chosen and the state registered
   * - 32
     - action address ``{peer, state}`` latched
   * - 33
     - action registered as the verdict, ``vrd_valid`` high for one cycle
   * - 34
     - verdict sampled by the traffic manager

The latency is counted between sampling edges, from the edge that samples the header to the edge
at which the traffic manager samples the verdict. It is 34 cycles, equal to the specification's
limit, and no cycle is spare. The cycle from edge 25 to edge 26, once planned as a spare, registers
the result index, because the level-11 match, the result index, the division by three and the wire
to the four result banks do not fit one cycle after the level-11 read.

Every walk takes all twelve levels' cycles, whether or not the trie ends earlier, so the latency is
the same for every lane, table content and traffic pattern.

The throughput at a header in every slot is 8 lanes x 0.5 lookups per cycle x 1.41 GHz = 5.64 G
lookups/s, or 4.0 lookups per cycle. The specification's goal is 3.97 lookups per cycle (5.6 G
lookups/s). With one slot in eight idle the rate is 3.5 lookups per cycle.

Table updates
-------------

Software writes row entries into the journal (``JWRITE``), stages the roots that change
(``ROOT0`` to ``ROOT3``) and writes COMMIT. The journal is two 256x128 SRAMs read together in the
``clk`` domain and holds 256 entries. A write to a full journal is refused with SLVERR.

Software writes new nodes, results and buckets only into rows that no committed root reaches. This
is copy-on-write. Lookups under the old roots never see the batch, which becomes visible when the
roots switch.

After an accepted COMMIT the apply engine reads the journal in order and sends each entry on one
broadcast update bus, with ``upd_valid`` to each pipe of its mask. Inside the pipe the entry waits
for an idle slot at the head of a lane and then travels down the lane in order with the lookups
until it reaches its SRAM. A level write goes down both lanes and a write to a shared SRAM down
either lane. The partition holds ``upd_ready`` low until the entry has reached every SRAM it
targets.

Once every entry has completed, the apply engine sends a switch to every pipe. A staged root has a
changed flag, set by each write of its ``ROOT`` register, and a pipe mask. The switch to pipe ``p``
carries the four staged roots and a load flag for each, which is the root's changed flag and bit
``p`` of its mask. Each lane takes the switch in its next idle slot, loads the flagged roots and
keeps the others. A commit that stages one root therefore leaves the other three tables in place.

Action rows are addressed by ``{peer, state}`` and cannot be copied. Each pipe holds up to eight
action writes of a batch in an overlay register file. A lookup that entered its lane after the
lane's switch reads the overlay ahead of the action SRAM, and a lookup from before the switch reads
the SRAM alone. When the last lookup from before the switch has left both lanes, the overlay drains
into the action SRAM in idle slots. A second action write to a row in the same batch replaces the
data of that row's overlay entry, so the later one wins. A COMMIT whose journal holds more than
eight action writes for one pipe is refused, and repeated rows count as writes.

``upd_busy`` of a pipe falls when both lanes have switched and the overlay has drained. When every
pipe's ``upd_busy`` is low, ``STATUS.busy`` falls and ``STATUS.done`` rises, and the journal count
and every changed flag clear. Rows that only the old roots reached may then be reused.

From COMMIT until done the registers that make up a batch are locked.

.. list-table::
   :header-rows: 1

   * - request while busy
     - response
   * - ``JWRITE``
     - SLVERR, journal unchanged
   * - write to ``ROOT0`` to ``ROOT3``
     - SLVERR, staged root unchanged
   * - COMMIT
     - SLVERR
   * - ``STATUS`` write with bit 2 (``reset_seen``) set
     - SLVERR, no bit cleared
   * - ``JDATA`` writes, all reads, counter reads, W1C of ``refused`` and ``phase_error``
     - served

Outside busy, COMMIT is also refused while ``reset_seen`` is set, and when one pipe has more than
eight action writes, which also sets ``refused``. A refused COMMIT changes nothing, and the batch
stays in the journal. A write of 1 to ``reset_seen`` empties the journal and clears the staged
roots (pointer, valid, mask and changed flag), whether or not the bit was set, so it also abandons
a refused batch.

The time to apply a batch follows from the slot rule. An entry waits at most 16 cycles for an idle
slot, needs up to about 32 cycles to reach its SRAM, and the top then waits before the next entry.
A full journal of 256 entries takes about 13,400 cycles (9.5 us) in the worst case, and the switch
and drain add about 120 cycles. Both figures are estimates until the sustained bench run measures
them.

Counters
--------

Each verdict sends a count event ``{peer, state}`` on ``cnt_valid`` and ``cnt_index`` in the cycle
of the verdict. A pipe delivers at most one event per cycle, because its lanes deliver verdicts in
alternate cycles.

The 1,024 counters (4 pipes, 64 peers, 4 states) sit in eight two-port 128x64 register files, two
for each pipe, split by peer bit 5. An increment is a read, an add and a write. Forwarding from the
add and write stages serves back-to-back events to one counter, whose value the register file read
cannot yet show.

An AXI counter read takes a cycle in which its pipe has no count event, which an idle slot provides
within 16 cycles, and passes the same forwarding compare. It therefore returns every increment
already in the pipeline. The count event path brings each event into that compare within four
cycles of its verdict, inside the 8 cycles that the interface allows between a verdict and the
AR handshake of a read that must include it. A read of the low word captures the high word, and a
read of the high word returns the captured value, so software reads a 64-bit value whole.

Resets and initialization
-------------------------

Each reset stops only the logic of its own domain. Three synchronizers are used: the core reset
into ``clk`` and into ``s_axi_aclk``, and the AXI reset into ``s_axi_aclk``. In each, two stages
are cleared asynchronously and released synchronously, and two plain flops follow. Every reset in
the domain is driven from the last plain flop, so both assertion and release reach the logic at an
edge of that domain's clock and no pending request can be cut between edges. The cleared stages
have no scan equivalent in the kit and stay off the scan chains. All other registers use
synchronous resets, so the clocks must run while a reset is asserted.

The core side takes the AXI reset from the ``s_axi_aclk`` synchronizer through one ``clk``
register, so the slave and the core side enter and leave the AXI reset at the same
``s_axi_aclk`` edge. A command whose transfer the AXI reset drops has no effect. A COMMIT is
therefore either applied whole, when it was accepted before the reset reached the core side, or
discarded whole with the batch.

A pulse that ends between two edges reaches the logic only after it has ended, because the plain
flops delay the assertion by two edges. Two rules keep such a pulse from losing or inventing a
transfer. The last cleared stage of the AXI synchronizer also holds ``s_axi_bvalid`` and
``s_axi_rvalid`` low from the fall of ``s_axi_aresetn`` until the synchronized reset has cleared
the responses, so no response to a transfer from before the reset is given after it. It drives
nothing else. Each ready rises one edge after its valid is first sampled high, so a valid that
the master raises after the first edge that follows the release is taken no earlier than the 5th,
when the slave has been through its reset.

The top registers the synchronized core reset once more for its own logic and once for each
partition. The channel stage above each partition registers it again, and the partition registers
its ``rst_n`` pin once before using it as a synchronous reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
     - bound
   * - ``rst_n`` falls
     - Lookups in the lanes are lost and verdicts stop. ``hdr_slot[1]`` falls. The AXI slave ends
       a transfer in flight as stated below and accepts none from the 4th edge of ``s_axi_aclk``
       until initialization ends. ``reset_seen`` is set, the roots become invalid and SRAM
       contents are kept.
     - ``hdr_slot[1]`` and ``vrd_valid`` sampled low from the 8th edge of ``clk``
   * - ``rst_n`` rises
     - Counters and action tables are zeroed. Headers and AXI transfers are accepted once
       ``hdr_slot[1]`` is high.
     - ``hdr_slot[1]`` rises at edge ``E0 + 272``
   * - ``s_axi_aresetn`` falls
     - The AXI outputs go idle and the core side drops a pending request. An uncommitted batch is
       discarded (journal count, staged roots and changed flags) and ``reset_seen`` is set.
       Lookups, counters and a committed batch go on.
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` low from the fall, readies sampled low from the 3rd
       edge of ``s_axi_aclk``
   * - ``s_axi_aresetn`` rises
     - The slave accepts transfers.
     - first handshake sampled at the 5th edge of ``s_axi_aclk`` at the earliest

An AXI reset during busy leaves the journal, staged roots and changed flags to the batch being
applied, which completes as usual.

From the 4th edge of ``s_axi_aclk`` after ``rst_n`` falls the slave accepts no transfer until
initialization ends. A transfer accepted before that edge ends with OKAY if the core served it
before its reset, and the reset then clears what it wrote. Otherwise it ends with SLVERR and has
no effect, because the core starts a request only after initialization and only while the slave
waits for its answer.

The bound after ``rst_n`` falls is made up as follows, with edge 1 the first edge after the fall.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1, 2
     - plain flops of the synchronizer fall (the cleared stages fell at once)
   * - 3
     - the top's reset registers fall, the one to each partition included
   * - 4
     - the top's own logic is reset, and the channel stage falls
   * - 5
     - the partition's register on its ``rst_n`` pin falls
   * - 6
     - the partition's logic is reset
   * - 7
     - allowance for one level of reset fan-out inside the partition
   * - 8
     - ``hdr_slot[1]`` and ``vrd_valid`` sampled low at the latest

``E0`` is the first edge of ``clk`` at which the synchronizer samples ``rst_n`` high. The
initialization that follows is fixed in cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - ``E0`` to ``E0 + 3``
     - release through the four stages of the synchronizer
   * - ``E0 + 4``
     - the top's reset registers rise
   * - ``E0 + 5``
     - the top's logic leaves reset and the initialization count starts, and the channel stage
       rises
   * - ``E0 + 6``
     - the partition's register on its ``rst_n`` pin rises
   * - ``E0 + 7``
     - the partitions leave reset
   * - ``E0 + 5`` to ``E0 + 132``
     - counters zeroed, 128 rows of each of the eight register files in parallel
   * - ``E0 + 7`` to ``E0 + 262``
     - each partition zeroes its 256 action rows
   * - ``E0 + 272``
     - ``hdr_slot[1]`` rises, 10 cycles after the last action clear
   * - ``E0 + 273``
     - first header can be sampled

The AXI slave accepts its first transfer after ``hdr_slot[1]`` has risen and the end of
initialization has crossed into the ``s_axi_aclk`` domain. The first handshake can be sampled at
the second edge of ``s_axi_aclk`` after ``E0 + 272``.

After ``s_axi_aresetn`` rises, the release also passes four synchronizer stages. The last stage
is high after the 4th edge of ``s_axi_aclk``, and the slave's readies follow it at once, so the
first handshake can be sampled at the 5th. The core side leaves the AXI reset at the same edge.

Floorplan
---------

The die is a rectangle 409.86 um wide and 1,001.97 um tall, 2.44 times as tall as wide. A north
strip holds the top's own logic, and the four partitions are stacked below it, ``u_pipe0`` in the
north. Every partition is placed in orientation R0, because a mirrored copy would move its header
or update pins to the wrong edge. The derivation of these sizes is given under Sizes and margins.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - north strip
     - 0 to 409.86
     - 907.74 to 1,001.97
     - journal SRAMs and apply engine at the west end, AXI slave, clock roots and reset
       synchronizers in the middle, counter register files at the east end, the retiming stage
       of ``u_pipe0`` along its south edge
   * - ``u_pipe0``
     - 12.96 to 396.85
     - 691.2 to 907.74
     - partition
   * - ``u_pipe1``
     - 12.96 to 396.85
     - 464.4 to 680.94
     - partition, with a 10.26 um channel above
   * - ``u_pipe2``
     - 12.96 to 396.85
     - 237.6 to 454.14
     - partition, with a 10.26 um channel above
   * - ``u_pipe3``
     - 12.96 to 396.85
     - 10.8 to 227.34
     - partition, with a 10.26 um channel above
   * - west and east margins
     - 0 to 12.96, 396.85 to 409.86
     - 10.8 to 907.74
     - port buffers of headers and verdicts, the update bus on the west side
   * - south margin
     - 0 to 409.86
     - 0 to 10.8
     - scan port buffers

Headers enter on the west edge and verdicts leave on the east edge, both in lane order from north
to south (top lane ``LANES x p + l`` is lane ``l`` of pipe ``p``). ``hdr_slot`` sits at the north
end of the west edge. ``s_axi_*``, ``clk``, ``s_axi_aclk`` and the resets are on the north edge,
and ``scan_*`` and ``test_mode`` on the south edge. The top's signals cross the partitions on M6
and M7, with their repeaters and retiming registers in the channels. The update bus runs down the
west side, the count events up the east side and the clock trunk down the middle.

Inside a partition, lane 0's twelve level SRAMs form the north row and lane 1's the south row, in
level order from west to east, as six face-to-face pairs. East of them the four result SRAMs close
the north row and the four bucket SRAMs the south row, as two pairs each. Each pair shares a pin
channel of 12 um, which holds the read, decode and write logic of its two SRAMs. The two SRAMs of a
pair share one write-data bus, because a lane carries one update at a time. Between the rows
runs a 44 um spine that carries the walk state, the key and the updates from pair to pair, since
the SRAMs block M1 to M4.

Every SRAM turns its address end toward the spine, so the decode that ends a level drives the next
SRAM's address over a short wire along the spine. The slot and group-count selection sits at the
read-data pins, and the read cycle, which has slack, carries the selected node down the channel to
the node register beside the spine, where the decode starts. The ASAP7 SRAMs have every pin on
their west edge in R0, with the address and clock pins at the north end.

.. list-table::
   :header-rows: 1

   * - SRAM
     - orientation
     - pins face
     - address end
   * - west member of a north-row pair
     - R180
     - east
     - south
   * - east member of a north-row pair
     - MX
     - west
     - south
   * - west member of a south-row pair
     - MY
     - east
     - north
   * - east member of a south-row pair
     - R0
     - west
     - north
   * - action SRAM, east end of the spine
     - R0
     - west, toward the state logic and the overlay
     - north

Each bucket pair's five entry compares sit at its read pins in the south pin channels, because no
layer crosses an SRAM sideways and a merge of both pairs' data would run through the spine and
back. Their per-entry flags meet the state logic in the spine between the bucket pairs and the
action SRAM, in a compact region with free area, spare gates and spare flops for the ECO. The overlay, the verdict
registers and the count event registers sit at the east end. Header pins are on the west edge and
verdict and count pins on the east edge, lane 0 above lane 1. The update pins are at the west end
of the north edge, ``clk`` and ``rst_n`` at the middle of the north edge, and scan on the south
edge. Each pin channel gets its own well taps, because rows that narrow between macros receive
none from the standard tap insertion.

Clocking
--------

The ``clk`` port drives a root buffer in the north strip, and one path runs from there to the east
margin, where a small tree splits into four branches. Each branch climbs or drops the same
distance along the margin to its partition's channel and runs the same distance along the channel
to the buffer above the partition's ``clk`` pin, so every branch has the same buffers and the same
wire, on M6 and M7 at twice the normal width. The split buffer stands 22.4 um north of the middle
between the two pair buffers. The north half of the net from the split runs beside the north strip's
nets in the east margin, and on equal lengths it reached the north pair 19 ps later at SS than the
south one. After extraction the four pins arrive within 1 ps of each other at SS and at FF (run r09).
Each partition builds its own tree from its north ``clk`` pin, and its timing views give that
tree's latency, to which the top balances its own registers.

SRAM clock pins hang on the register tree rather than on a separate macro tree. They are tapped
early enough to cover part of the SRAMs' 50 ps hold requirement without long buffer chains. Each
picosecond of early tap is taken from the decode cycle, so the tap is no earlier than hold needs,
and buffers on the SRAM inputs cover the rest.

``s_axi_aclk`` clocks only the AXI slave, its synchronizers and the top's ``s_axi_aclk`` scan chain,
all in the north strip. Its tree is balanced to the latency of the ``clk`` tree at the top's
registers. The two clocks are declared related, and every crossing between them is timed as a
single-cycle path of one core period (709 ps) without an exception.

Clock gates are instantiated through a wrapper, and ``test_mode`` forces every one open. In mode
``shift`` both clocks run at 10 ns.

Power and test
--------------

The partition grid uses M1 and M2 rails and M5 straps on a 1.35 um pitch over the SRAMs' M4 supply
pins and across the channels, and the partition exposes its M5 straps as pins. The partition's drop
is mostly in the thin rails between straps at the large clock buffers, so the pitch sets it: 2.7 um
gave 0.49% and 1.35 um gives 0.22% (run r08), while the straps still leave M5, which is the only
layer over the SRAMs, at about a tenth of its capacity in use. The top grid is an
M8 and M9 mesh of 1.92 um straps on a 6 um pitch, so that two or three straps of each rail cross every
bump pad, over M7 straps (0.544 um on a 5.4 um pitch) and M6 straps (0.544 um on a 5.4 um pitch) that
reach the partitions' M5 pins and the top's own rows. The top's rows have M5 straps every 2.7 um, and
each macro of the north strip gets its own M5 straps on a 2.16 um pitch, with the top's straps kept
0.2 um from it. Every via array between M6 and M7 and between M8 and M9 has its own cut pitch (0.08 um
and 0.114 um), because the default arrays break the V6 and V8 spacing rules. The M6 and M7 straps replace
direct M5 to M8 via stacks, whose M6 landing pads broke the M6 width rule (run r04). The partition is fed over all its
M5 pins, so its own drop is only that of its vias and rails. The static IR-drop limit of 3% per rail
is shared out between the levels, because their drops add. The partition takes 0.5% and the top
2.5%.

The design has full scan. Scan flops are swapped in after the floorplan and stitched by location
after a first placement. Each partition has 8 chains inside its outline, and the top has one chain
on each clock.

ECO provisions
--------------

The ECO adds the invalid-length state (3) for a ROA that matches the origin AS but whose maximum
length is shorter than the route. Valid takes precedence over invalid-length, which takes
precedence over invalid and then not-found, as the *Erica-SAV interface* states in section
Lookup. An origin match implies that the entry covers, so only the low bit of the state changes:
it becomes the OR of the five origin-match flags instead of the OR of origin match and length fit.
It changes only the compare and state logic of the partition.
The per-entry covers, origin-match and length-fit flags of both bucket pairs are registered at
edge 30 in ``u_state`` (``pair_covers``, ``pair_origin_match`` and the length-fit flags of each
pair), fed by ten ``sav_roa_entry`` instances that synthesis keeps as hierarchy, so that the ECO
reuses them and synthesis cannot merge the five AS compares into one tree. The new
state then needs only the state logic between those flags and the action address. The top,
partition outline, pins, SRAM placement and clock tree are frozen. At most 150 cells per partition
may be added or moved, and new flops join existing clock leaves and scan chains.

Sizes and margins
-----------------

SRAMs
~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per pipe
     - in four pipes
     - top
   * - trie levels, 12 per lane
     - ``fakeram_256x128``
     - 24
     - 96
     -
   * - route results
     - ``fakeram_256x128``
     - 4
     - 16
     -
   * - ROA buckets
     - ``fakeram_256x128``
     - 4
     - 16
     -
   * - actions
     - ``fakeram7_256x32``
     - 1
     - 4
     -
   * - counters
     - ``fakeregfile_128x64``
     -
     -
     - 8
   * - journal
     - ``fakeram_256x128``
     -
     -
     - 2
   * - total
     -
     - 33
     - 132
     - 10

The block holds 24 + 4 + 4 + 1 = 33 SRAMs per pipe and 132 + 8 + 2 = 142 in all. The SRAM timing
views have one corner, so every figure that rests on their timing (218 ps clock to output, 50 ps
setup and hold) is an estimate. Timing derates their delays and their setup and hold times by 10%
in the pessimistic direction, so an SRAM's setup and hold checks read 55 ps at every corner.

Partition outline
~~~~~~~~~~~~~~~~~

The macro sizes are those of the ASAP7 platform's LEF views. ``fakeram_256x128`` is 16.72 x 84 um,
``fakeram7_256x32`` 8.36 x 42 um and ``fakeregfile_128x64`` 8.36 x 33.6 um. The plan estimated
about 60,000 cells per partition and 25,000 of the top's own. Synthesis of RTL fb27ef7 gives 18,889
cells (6,600 registers) per partition and 8,272 of the top's own at ``LANES = 2``, the top of the
accepted range, with every unit and all 142 SRAMs in. The datapath is SRAM-bound: a lane's walk is
a register and a few gates of decode per level between two SRAMs, and the tables live in the SRAMs,
so the logic is about a third of the estimate. The planned size is therefore corrected to the
measured one, and the specification's planned cells are twice the first synthesis, 38,000 per
partition and 17,000 for the top. No logic is added to reach the estimate. The routed partition
holds 4,649 um2 of cells (run r03), so the SRAMs, not the cells, set the outline. The outlines are
frozen at RTL freeze, 83,127 um2 per partition and 410,667 um2 for the top, and stand as goals on
the die area.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - basis
   * - 32 ``fakeram_256x128``
     - 44,943
     - LEF
   * - 1 ``fakeram7_256x32``
     - 351
     - LEF
   * - standard cells after routing, taps and fill excluded
     - 4,649
     - run r03
   * - core 379.566 x 212.22 um
     - 80,551
     - 62.5% utilization (run r03)

The core height is two SRAM rows and the spine, 84 + 44 + 84 = 212 um, rounded up to the row grid
(212.22 um). The core width is the larger of the area at 62% over that height and the width of the
rows. The rows need eight pairs of 2 x 16.72 um SRAMs with a 12 um pin channel each (363.52 um)
and a 16 um east strip for the overlay, verdict and count registers, 379.52 um, rounded to the
site grid (379.566 um). The area at 62% would need only 80,551 x 0.62 / 0.625 over the same
height, so the rows decide. A margin of 2.16 um on every side gives the partition outline of
383.886 x 216.54 um (83,127 um2).

Die outline
~~~~~~~~~~~

The top's own content is two journal SRAMs (2,809 um2), eight counter register files (2,247 um2)
and 8,272 cells after synthesis (run r04). The north strip is 94.23 um tall, set by the 84 um
journal SRAMs with their halos and margins. The partitions stand on a 2.16 um grid, so that their
pins meet the top's M4 tracks, which makes the channels 10.26 um. The die is
383.886 + 2 x 12.96 = 409.86 um wide and 10.8 + 4 x 216.54 + 3 x 10.26 + 94.23 = 1,001.97 um
tall (410,667 um2), an aspect ratio of 2.44. The 12.96 um side margins hold the header and verdict
port buffers and the update bus, and the 10.8 um south margin the scan port buffers.

Channels
~~~~~~~~

The channels between the strip and ``u_pipe0`` and between partitions are 10.26 um, within the
specification's limit of 12 um. They hold 37 rows for the repeaters, retiming registers,
``hdr_slot`` copies and clock trunk buffers with their taps and via stacks.

The pin channel of a pair carries along its length the selected node of each SRAM (about 70 bits
with the group count), the pair's 128-bit write-data bus and the address and control pins near the
spine, about 290 wires. A 12 um channel holds 250 M5 tracks (48 nm pitch) and 333 M3 tracks
(36 nm). With half of M3 left to the cells' own wiring and a tenth of M5 to supply straps, about
390 tracks are usable, so the channel is about 75% full along its length (estimate).

Power and IR drop
~~~~~~~~~~~~~~~~~

The drop analysis takes 3 mW for each 256x128 SRAM and 2 mW for each other SRAM. Cell power is
estimated at 0.75 uW a cell at full rate until the workload run gives the activity.

.. list-table::
   :header-rows: 1

   * - item
     - one partition
     - top's own
     - die
   * - SRAMs
     - 32 x 3 + 2 = 98 mW
     - 2 x 3 + 8 x 2 = 22 mW
     - 414 mW
   * - cells (estimate)
     - 45 mW
     - 19 mW
     - 199 mW
   * - total (estimate)
     - 143 mW
     - 41 mW
     - 613 mW
   * - density (estimate)
     - 1.6 W/mm2
     -
     - 1.45 W/mm2

The limit of 3% per rail is shared as 0.5% in the partition (3.5 mV at the typical corner's
0.70 V) and 2.5% at the top (17.5 mV). The top carries the whole die's current, about 0.88 A
(estimate), from the bumps through M9 down to the partitions' M5 pins, while the partition's
current only crosses its vias and rails.

Top grid budget
~~~~~~~~~~~~~~~

The drop analysis runs at the typical corner with the sign-off power of each level: 241.4 mW for each
partition and 78.9 mW for the top's own cells and macros (run r09), 1,044 mW in all, so each rail
carries 1.49 A. Each partition draws 345 mA, which the analysis feeds in at the middle row of the
partition's M5 pins, about 1.22 mA on each of its 282 pins of a rail. The top's own 113 mA is spread
over the north strip, the channels and the margins. The 160 bumps of a rail carry 9.3 mA each on
average. The analysis takes the kit's resistances: 0.463 ohm a square on M5, 0.380 on M6 and 0.401 on
M7 to M9, 11.8 ohm a cut on V5, 8.2 on V6 and V7 and 6.3 on V8.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - current
     - drop (estimate)
   * - bump to M9 and M8
     - 1.92 um straps on a 6 um pitch, two or three of each rail under a 16 um pad
     - 9.3 mA a bump, at most 8.9 mA in one M8 strap segment
     - 1.5 mV
   * - M8 to M7 and M7
     - V7 arrays of 147 cuts, M7 0.544 um every 5.4 um
     - at most 3.3 mA in one V7 cut
     - 3 mV
   * - M7 to M6 and M6
     - V6 arrays at a 0.08 um cut pitch, M6 0.544 um every 5.4 um
     - 4.9 mA a riser at the partitions' row, at most 6.6 mA in one V6 branch
     - 4 mV
   * - M6 to M5 pin
     - 16 V5 cuts at each crossing
     - 1.22 mA a pin
     - 3 mV
   * - sum at a partition's row
     -
     -
     - 11.5 mV (1.6%)

The sign-off analysis reads 8.3 to 15.1 mV at the partitions' rows on VDD and 8.9 to 15.6 mV on
VSS, the most at ``u_pipe0`` and ``u_pipe3``. The worst drop is in the north strip, 16.7 mV (2.38%),
at the clock buffers of the register files, which sit at the ends of 5.94 um rows between two
register files and reach the grid through the M1 and M2 rails (about 28 ohm a micrometre) to the
nearest M5 strap. The top's M5 straps therefore come within 0.2 um of a register file. The aim of
2.0% is not reached at those buffers and at the two outer partitions, so the top keeps 0.1 to 0.3%
of its 2.5% (run r09). The straps take about 24% of the M6 and M7 tracks, and the top's own signals cross a
partition on at most 92 M7 tracks and about 30 M6 tracks.

Supply bumps
~~~~~~~~~~~~

The specification assumes that each rail's bumps lie on a 50 um square grid, VDD and VSS offset by
half a pitch in both directions, which is a typical fine flip-chip pitch over dense logic. The
chip's bump map replaces this assumption once it is known. Measured from the die's south-west
corner, VDD bumps are at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um. Over the
409.86 x 1,001.97 um die that is 8 columns and 20 rows of each, 160 VDD and 160 VSS bumps, with the
last VSS row on the north edge (y = 1,000 um). The estimate of 613 mW gives about 5.5 mA per bump,
and the measured workload power of run r04, 1,063 mW, about 9.5 mA. Each bump is taken as a 16 um
pad, and the drop analysis feeds the rail at every point where one of its M9 straps crosses a pad,
since a single point per bump on the thin M9 would overstate the drop. A strap that ends under a pad,
as the M9 straps do under the north edge's VSS row, is fed at its end. The feed points are written
into the top's sign-off configurations by ``scripts/bump_sources.py`` from the routed DEF
(``make top-bump-sources``).

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - driver or load
     - reason
   * - top
     - every input, clocks included
     - driven by ``BUFx4_ASAP7_75t_R``
     - the chip's buffers at the block's edge, taken as a medium boundary buffer
   * - top
     - every output
     - 5 fF
     - a neighbour's input buffer and about 20 um of wire at 0.17 fF/um
   * - partition
     - every input
     - driven by ``BUFx4_ASAP7_75t_R``
     - a repeater or register of the top in the channel
   * - partition
     - every output
     - 2 fF
     - one repeater input of the top and a few micrometres of wire

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's, and every budget counts from the mean clock arrival at
the registers of the port's path. The time left inside a level is the period less the external
delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - top ports
     - clock
     - external delay (ps)
     - left inside (ps)
   * - ``hdr_valid``, ``hdr_key`` in
     - ``clk``
     - 280
     - 709 - 280 - 20 = 409
   * - ``hdr_slot`` out
     - ``clk``
     - 320, taken equal to a verdict's
     - 369
   * - ``vrd_valid``, ``vrd_data`` out
     - ``clk``
     - 320
     - 369
   * - ``s_axi_*`` in and out
     - ``s_axi_aclk``
     - 640
     - 1,418 - 640 - 40 = 738
   * - ``rst_n``, ``s_axi_aresetn`` in
     - none
     - asynchronous, bounded to 709 ps to the synchronizers' clear pins
     -
   * - ``scan_in``, ``scan_out`` in mode ``shift``
     - ``clk`` or ``s_axi_aclk``
     - 4,000, the tester at 40% of the 10 ns cycle
     - about 6,000
   * - ``scan_out`` in mode ``func``
     -
     - not timed, only the tester samples it and only in mode ``shift``
     -

The partition's budgets add the top's own path to the top's budget. Where the other end is a top
register, that register is one of the retiming stages that the top places in the channel just north
of each partition. Repeated M6 and M7 wire at the top reached about 65 ps per 100 um (run r01), so a
register in the north strip could not reach ``u_pipe3``, about 900 um away, within the cycle. The
stage sits within about 200 um of every update, reset, ``hdr_slot`` and count pin, which gives about
50 ps clock to output and up to 200 ps of wire (estimate).

.. list-table::
   :header-rows: 1

   * - partition ports
     - external delay (ps)
     - left inside (ps)
     - derivation
   * - ``hdr_valid``, ``hdr_key`` in
     - 310
     - 379
     - the top's 280 ps, its port buffer and 5 um of wire (30 ps, estimate)
   * - ``vrd_valid``, ``vrd_data`` out
     - 350
     - 339
     - the top's 320 ps, its port buffer and 5 um of wire (30 ps, estimate)
   * - ``hdr_slot``, ``rst_n``, ``upd_valid``, ``upd_switch``, ``upd_target``, ``upd_row``,
       ``upd_data`` in
     - 250
     - 439
     - the retiming stage in the channel, 50 + 200 ps (estimate)
   * - ``upd_ready``, ``upd_busy``, ``upd_error``, ``cnt_valid``, ``cnt_index`` out
     - 250
     - 439
     - 200 ps of wire back to the retiming stage and 50 ps for its setup (estimate)
   * - ``scan_in``, ``scan_out`` in mode ``shift``
     - 4,000
     - about 6,000
     - as at the top

Every minimum delay is 0, so hold is met at each level without credit from the other. The retiming
stage adds one cycle each way on the update bus, so the apply engine waits eight cycles after each
entry, which is the partition's four cycles plus the round trip through the stage. Count events
enter the forwarding compare two cycles after the verdict, within the eight cycles that the
interface allows before an AR handshake.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - core clock
     - 709 ps, setup at SS 0.63 V 100 C, hold at SS and FF, 5% OCV
     - sign-off timing of each level and flat timing
   * - AXI clock, scan shift
     - 1,418 ps, 10 ns
     - sign-off timing
   * - latency
     - 34 cycles between sampling edges, constant
     - bench figure ``bench_latency_cycles``
   * - throughput
     - at least 3.97 lookups per cycle
     - bench figure ``bench_lookups_per_cycle`` of the workload run
   * - utilization in partitions
     - 62%
     - floorplan check
   * - channels between partitions
     - at most 12 um
     - floorplan check
   * - SLVT cells
     - at most 35% of cells
     - cell count of each level's netlist
   * - static IR drop
     - 0.5% in the partition, 2.5% at the top
     - ir check of each level
   * - ECO size
     - at most 150 cells added or moved per partition
     - the ECO's cell count
