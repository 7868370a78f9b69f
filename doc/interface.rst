Erica-SAV interface
===================

This document defines what is seen at the ports and registers of ``sav_top`` and of the
partition ``sav_pipe``. It is complete enough to verify the block from. ``LANES`` is the
package constant in ``sav_pkg`` (2 in this revision), so the top has ``4 x LANES`` lanes.
Top lane index ``LANES x p + l`` is lane ``l`` of pipe ``p``.

Cycle numbering
---------------

An edge is a rising edge of ``clk``. A value presented in the cycle before edge ``n`` is
sampled at edge ``n``. A registered output that changes at edge ``n`` is sampled by the
receiver at edge ``n + 1``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 1.41 GHz
   * - ``s_axi_aclk``
     - in
     - 1
     - north
     - AXI clock, ``clk`` divided by two, rising edges aligned with rising edges of ``clk``
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asynchronous
   * - ``s_axi_aresetn``
     - in
     - 1
     - north
     - AXI reset, active low, asynchronous
   * - ``hdr_valid``
     - in
     - ``4 x LANES``
     - west
     - a header is presented on the lane
   * - ``hdr_key``
     - in
     - ``72 x 4 x LANES``
     - west
     - lane ``i`` at bits ``72i + 71 .. 72i``
   * - ``hdr_slot``
     - out
     - 2
     - west
     - bit 0 phase of the current cycle, bit 1 headers accepted
   * - ``vrd_valid``
     - out
     - ``4 x LANES``
     - east
     - a verdict is driven on the lane
   * - ``vrd_data``
     - out
     - ``51 x 4 x LANES``
     - east
     - lane ``i`` at bits ``51i + 50 .. 51i``
   * - ``s_axi_*``
     - 
     - 
     - north
     - AXI4-Lite slave, 16-bit address, 32-bit data, listed below
   * - ``scan_in``, ``scan_out``
     - in, out
     - 34
     - south
     - bit ``8p + c`` is chain ``c`` of pipe ``p``, bit 32 the top's ``clk`` chain, bit 33 its
       ``s_axi_aclk`` chain
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable, low in mode ``func``
   * - ``test_mode``
     - in
     - 1
     - south
     - high in mode ``shift``, forces every clock gate open

The AXI4-Lite signals are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[15:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. Responses are OKAY (0) or SLVERR (2).

Header key and verdict
----------------------

.. list-table::
   :header-rows: 1

   * - field
     - key bits
   * - tag
     - 71 .. 55
   * - peer
     - 54 .. 49
   * - family (0 IPv4, 1 IPv6)
     - 48
   * - address (upper 48 bits of the IPv6 source, or the IPv4 source in 47 .. 16 with 15 .. 0 zero)
     - 47 .. 0

.. list-table::
   :header-rows: 1

   * - field
     - verdict bits
   * - tag, copied from the key
     - 50 .. 34
   * - state (0 not-found, 1 valid, 2 invalid, 3 invalid-length)
     - 33 .. 32
   * - action, from the action table at ``{peer, state}``
     - 31 .. 0

The base revision never produces state 3. The invalid-length revision produces it under the
rules of section Lookup.

Lane phase and ``hdr_slot``
---------------------------

``hdr_slot`` is driven from a register. In a cycle with ``hdr_slot[0] = l`` lane ``l`` of every
pipe may present a header, which is sampled at the next edge. ``hdr_slot[0]`` alternates every
cycle. With ``LANES = 1`` only cycles with ``hdr_slot[0] = 0`` carry headers.

A header presented with ``hdr_slot[1] = 1`` on a lane whose phase it is, is accepted. A header
presented with ``hdr_slot[1] = 1`` on a lane whose phase it is not, is dropped, gets no verdict
and sets ``STATUS.phase_error``. A header presented with ``hdr_slot[1] = 0`` is ignored without
an error. ``hdr_slot[1]`` is low during core reset and initialization and high otherwise.

A slot is a cycle in which a lane may present a header. A slot without an accepted header is
idle. The parser leaves at least one slot in eight idle on every lane. The block accepts a
header in every slot, and table writes, root switches and counter reads wait for idle slots.

Latency
-------

A header sampled at edge 0 gets its verdict on ``vrd_valid`` and ``vrd_data`` of the same lane
from edge 33 for exactly one cycle, and the traffic manager samples it at edge 34. The latency
is 34 cycles, counted from the edge that samples the header to the edge that samples the
verdict. It is the same for every lane, table content and traffic pattern, and equals the
specification's limit. There is no spare cycle.

``vrd_data`` is undefined while ``vrd_valid`` is low.

Table formats
-------------

A node pointer is 9 bits: row ``ptr[8:1]`` and slot ``ptr[0]`` of a level SRAM, slot 0 in
row bits 63 .. 0 and slot 1 in bits 127 .. 64. The nibble of level ``k`` is
``address[47 - 4k : 44 - 4k]``.

Node at levels 0 to 10 (64 bits):

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - internal bitmap, bit ``2^j - 1 + v`` for the prefix of length ``4k + j`` whose ``j``
       bits below the node's depth are ``v`` (``j`` = 0 to 3)
     - 14 .. 0
   * - child bitmap, bit ``n`` for nibble ``n``
     - 30 .. 15
   * - child base, pointer of the first child in level ``k + 1``
     - 39 .. 31
   * - result base (route: 12-bit result index; ROA: 9-bit bucket index in 48 .. 40)
     - 51 .. 40
   * - number of child bits set in child bitmap bits 3 .. 0
     - 54 .. 52
   * - number of child bits set in bits 7 .. 0
     - 58 .. 55
   * - number of child bits set in bits 11 .. 0
     - 62 .. 59
   * - zero
     - 63

Node at level 11 (64 bits): internal bitmap for lengths 44 to 48 in bits 30 .. 0 (bit
``2^j - 1 + v``, ``j`` = 0 to 4), result base in bits 42 .. 31, zero above. A level-11 ROA
node keeps its bucket index in bits 39 .. 31.

The child for nibble ``n`` exists when child bit ``n`` is set, and its pointer is the child base
plus the number of child bits set below ``n``. A route node matches the key at the largest ``j``
whose internal bit is set for the key's nibble, and its result index is the result base plus the
number of internal bits set below that bit. The internal bitmap of a ROA node is not used.

A route result is 42 bits: origin AS in 31 .. 0, prefix length in 37 .. 32, zero in 41 .. 38.
Result index ``i`` (0 to 3071) lives in bank ``q[9:8]``, row ``q[7:0]`` and slot ``r`` of the
result SRAMs, with ``q = i / 3`` and ``r = i mod 3``. Slot ``r`` is row bits
``42r + 41 .. 42r``.

A bucket is 256 bits. Bucket index ``b`` (0 to 511) lives in row ``b[7:0]`` of bucket SRAMs
``2 b[8]`` (bits 127 .. 0) and ``2 b[8] + 1`` (bits 255 .. 128). Entry ``e`` (0 to 4) is bits
``49e + 48 .. 49e``:

.. list-table::
   :header-rows: 1

   * - field
     - entry bits
   * - AS
     - 31 .. 0
   * - maximum length, stored as ``min(maxLength, 48)``
     - 37 .. 32
   * - prefix length
     - 43 .. 38
   * - prefix bits below the node's depth, first bit in bit 47
     - 47 .. 44
   * - valid
     - 48

The action table of each pipe has 256 rows of 32 bits, at row ``{peer, state}``.

Lookup
------

Each lane holds four roots, each a valid bit and a node pointer: IPv4 route (0), IPv4 ROA (1),
IPv6 route (2) and IPv6 ROA (3). The key's family picks the route and ROA roots. A walk starts
at its root, if that is valid, and goes to the child for the key's nibble at each level as far
as the child exists, at most to level 11.

The route walk gives the route result of its deepest matching node. If no node matches, the
state is not-found. Otherwise the result gives the route's length ``L`` and origin ``O``.

The ROA walk reaches nodes at depths ``4k``. The bucket is that of the deepest reached ROA node
with ``4k <= min(L, 44)``. If there is none, the state is not-found. An entry covers the route
when it is valid, its prefix length ``P`` is at most ``L``, and, where ``P > 4k``, its first
``P - 4k`` low prefix bits equal the first ``P - 4k`` bits of the key's nibble at level ``k``.
An entry matches when it covers, its AS is nonzero and equal to ``O``, and its maximum length is
at least ``L``. The state is valid if an entry matches, else invalid if an entry covers, else
not-found.

In the invalid-length revision, an entry also matches the origin when it covers and its AS is
nonzero and equal to ``O``, whatever its maximum length. The state is then chosen over all five
entries in this order:

.. list-table::
   :header-rows: 1

   * - state
     - when
   * - 1 valid
     - an entry matches
   * - 3 invalid-length
     - no entry matches, and an entry matches the origin (its maximum length is below ``L``)
   * - 2 invalid
     - no entry matches the origin, and an entry covers
   * - 0 not-found
     - no entry covers, or no route or ROA node was found

An entry of AS 0 never matches the origin, so it can only make the state invalid. The maximum
length is stored as ``min(maxLength, 48)``, so a ROA with a maximum length of 48 or more makes a
/48 route valid, and one with a shorter maximum length makes it invalid-length. Actions and
counters of state 3 are those at ``{peer, 3}`` and ``{pipe, peer, 3}``, the rows and counters that
the base revision never uses.

AXI4-Lite slave
---------------

The slave serves one transfer at a time. A write needs both its address and its data. When a
write and a read are presented together, the write is served first. Transfers are served in the
order of their first handshake (AW or W for a write), a write first when both fall on one edge.
Each ready rises one ``s_axi_aclk`` cycle after its valid is first sampled high, so a handshake
is sampled at the second edge that sees the valid at the earliest. Addresses are byte addresses,
and bits 1 .. 0 are ignored. A write applies the bytes that ``s_axi_wstrb`` selects, and
unselected bytes of a command register read as zero. Reads of unmapped addresses return 0 with
OKAY, writes to them and to read-only registers are ignored with OKAY. Reads of write-only
registers return 0 with OKAY, and bits that the tables do not name read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5341_5601
   * - 0x0004
     - ``STATUS``
     - RO, W1C
     - see below
   * - 0x0008
     - ``CONTROL``
     - WO
     - bit 0 COMMIT
   * - 0x000C
     - ``JCOUNT``
     - RO
     - journal entries written, 0 to 256
   * - 0x0010 to 0x001C
     - ``JDATA0`` to ``JDATA3``
     - RW
     - entry data bits 31 .. 0 up to 127 .. 96
   * - 0x0020
     - ``JWRITE``
     - WO
     - appends ``{pipe mask [23:20], target [12:8], row [7:0], JDATA}`` to the journal
   * - 0x0030 to 0x003C
     - ``ROOT0`` to ``ROOT3``
     - RW
     - staged root: pointer [8:0], valid [9], pipe mask [19:16]; read adds changed [31]
   * - 0x2000 to 0x3FFC
     - ``COUNTER``
     - RO
     - counter ``{pipe, peer, state}`` at 0x2000 + 8 x index, low word then high word

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - description
   * - 0
     - ``busy``
     - set when COMMIT is accepted, cleared at done
   * - 1
     - ``done``
     - set at done, cleared when the next COMMIT is accepted
   * - 2
     - ``reset_seen``
     - sticky, set by a core reset and by an AXI reset; W1C also empties the journal and
       discards the staged roots
   * - 3
     - ``refused``
     - sticky, set when the action limit alone refuses a COMMIT; W1C
   * - 4
     - ``phase_error``
     - sticky, set by a header in the wrong phase; W1C. A ``STATUS`` read accepted 8 or more
       cycles after the edge that samples the header sees it.

Table targets of ``JWRITE``: 0 to 11 level SRAM ``k`` (both lanes), 12 to 15 result bank 0 to 3,
16 to 19 bucket SRAM 0 to 3, 20 action table (row ``{peer, state}``, data bits 31 .. 0). A
journal write with another target is refused with SLVERR.

Table updates
-------------

Software writes rows into the journal, stages the roots that change and writes COMMIT. A root
write sets that root's changed flag. Only rows that no committed root reaches may be written,
so that lookups before the switch never see them.

COMMIT is accepted unless the block is busy, ``reset_seen`` is set, or one pipe gets more than
eight action writes (which also sets ``refused``). A refused COMMIT answers SLVERR and changes
nothing. After an accepted COMMIT the apply engine sends every journal entry to the pipes in its
mask, then switches roots in every pipe. Each lane of pipe ``p`` loads root ``k`` if ``k`` is
changed and its pipe mask has bit ``p``, and keeps its other roots. Lookups sampled before the
switch see the old roots and old actions, and lookups after it the new ones, so every lookup sees
a committed batch whole. At done, ``busy`` falls, ``done`` rises, the journal count and every
changed flag are cleared, and staged roots keep their values.

From COMMIT until done, ``JWRITE``, root writes, COMMIT and a ``STATUS`` write with bit 2 set are
refused with SLVERR (such a ``STATUS`` write clears no bit). Reads, counter reads, ``JDATA``
writes and the other W1C bits are served. A ``JWRITE`` to a full journal (256 entries) is refused
with SLVERR. A W1C of ``reset_seen`` empties the journal and discards the staged roots (pointer,
valid, mask and changed flag to zero) also when the bit is already clear, which abandons a
batch.

Counters
--------

1,024 counters of 64 bits count verdicts by pipe, peer and state. The counter of a verdict
is incremented once per verdict. A read of the low word returns the low word and captures the
high word, and a read of the high word returns the last captured value. A counter read includes
every verdict driven at least 8 ``clk`` cycles before its AR handshake, and no verdict driven after its
R handshake. A counter read is answered within 32 cycles of its AR handshake while the parser keeps
the slot rule. The counters wrap at 2^64. Verdicts that appear after ``rst_n`` falls may or may
not be counted.

Resets and initialization
-------------------------

``E0`` is the first edge of ``clk`` at which ``rst_n`` is sampled high after a core reset.
Initialization zeroes every counter and every action table. ``hdr_slot[1]`` rises at edge
``E0 + 272``, so the first header can be sampled at ``E0 + 273``. The AXI slave accepts no
transfer before ``hdr_slot[1]`` is high. Roots come out of core reset invalid, and SRAM
contents are not reset.

After ``rst_n`` falls, ``hdr_slot[1]`` and ``vrd_valid`` are sampled low from the 8th edge of
``clk``. Lookups in the lanes are lost. From the 4th edge of ``s_axi_aclk`` after the fall the
slave accepts no transfer until initialization ends. A transfer accepted before the fall, or
before that edge, ends with OKAY if the core served it before its reset, and otherwise with
SLVERR and no effect.

After ``s_axi_aresetn`` falls, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low at once, and
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are sampled low from the 3rd edge of
``s_axi_aclk``. Lookups, counters and a committed batch go on. A pending request is dropped, and
a transfer accepted before the fall gets no response. After ``s_axi_aresetn`` rises, the slave
accepts transfers from the 5th edge of ``s_axi_aclk`` on, for a pulse of any width. A COMMIT
met by the reset is either applied whole or discarded whole.

What each reset does to the registers:

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - sets
     - keeps
   * - core reset
     - ``busy``, ``done``, ``refused``, ``phase_error``, ``JDATA``, the journal count, the staged
       roots and the captured high word
     - ``reset_seen``
     - nothing
   * - AXI reset outside busy
     - the journal count and the staged roots (pointer, valid, mask and changed flag)
     - ``reset_seen``
     - ``JDATA``, ``done``, ``refused``, ``phase_error`` and the captured high word
   * - AXI reset during busy
     - nothing
     - ``reset_seen``
     - the batch being applied, which completes as usual

Both resets are released through synchronizers, and their assertion also reaches the logic
through ordinary flops, so every register sees its reset at an edge of its own clock.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset from a top register, active low
   * - ``hdr_valid``, ``hdr_key``
     - in
     - ``LANES``, ``72 x LANES``
     - west
     - as at the top
   * - ``hdr_slot``
     - in
     - 2
     - west
     - the value of the top's ``hdr_slot`` in the same cycle
   * - ``upd_valid``
     - in
     - 1
     - north
     - an update entry for this pipe, one cycle
   * - ``upd_switch``
     - in
     - 1
     - north
     - the entry is a root switch
   * - ``upd_target``, ``upd_row``, ``upd_data``
     - in
     - 5, 8, 128
     - north
     - entry fields as in ``JWRITE``; a switch carries root ``k`` in ``upd_data[10k + 9 : 10k]``
       and its load flags in ``upd_data[43:40]``
   * - ``upd_ready``
     - out
     - 1
     - north
     - the entry register is empty
   * - ``upd_busy``
     - out
     - 1
     - north
     - a switch has been taken and is not yet complete in both lanes
   * - ``upd_error``
     - out
     - 1
     - north
     - one-cycle pulse for a header in the wrong phase
   * - ``vrd_valid``, ``vrd_data``
     - out
     - ``LANES``, ``51 x LANES``
     - east
     - as at the top, driven from the partition's verdict registers
   * - ``cnt_valid``, ``cnt_index``
     - out
     - ``LANES``, ``8 x LANES``
     - east
     - count event ``{peer, state}`` in the cycle of the verdict
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - south
     - scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - as at the top

The partition takes an entry at an edge with ``upd_valid`` and ``upd_ready`` high, and drives
``upd_ready`` low from that edge until the entry has reached every SRAM it targets in both lanes
(an action write is complete once it is in the overlay). ``upd_busy`` rises at the edge that
takes a switch and falls when both lanes have switched and the overlay has drained. The top sends
no entry while ``upd_ready`` is low and waits 4 cycles after each entry before it samples
``upd_ready`` or ``upd_busy`` again. An action write or a switch that
follows a switch waits with ``upd_ready`` low until 32 cycles after ``upd_busy`` fell, because
lookups sampled while the overlay drained still read it until then. After ``rst_n`` is sampled
high, the partition zeroes its action table within 260 cycles.
