Erica-SAV design review
=======================

The plan was reviewed against the requirements before design work began. Each finding was shown
with a concrete failing case, and the plan or the interface contract was then fixed. A finding is
serious when its case breaks the function or a target, minor when it leaves a rule undefined or
costs margin, and open when the outcome rests on a figure that only a later run can give. Bench
runs are named as in the testbench. Later changes to the architecture are reviewed in the same way.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Route 2001:db8:1234::/48 from AS 64500 with ROA 2001:db8::/32 max 48 AS 64500: the key
       2001:0db8:1234 gave invalid or not-found instead of valid, because level 11 ended at /47
       and a bucket entry held only 3 low prefix bits.
     - serious
     - A level-11 node holds a 31-bit internal bitmap for lengths 44 to 48, the entry's low prefix
       field is 4 bits, and the bucket choice stops at depth 44.
     - bench run rpki_directed (/48 valid, invalid and not-found), bench run random_tables
       (seeds 1 and 2, prefixes /44 to /48)
   * - R2
     - IPv4 38.0.0.0/8 and IPv6 2600:1000::1 walked the same nibbles of one trie. With only the
       IPv4 route and ROA installed the IPv6 source was valid, and an IPv4 ROA could invalidate an
       IPv6 route.
     - serious
     - Each lane has a route and a ROA root for each family, selected by the key's family bit.
     - bench run family_split
   * - R3
     - With one slot in eight idle the block can do at most 8 x 0.5 x 7/8 = 3.5 lookups per cycle,
       below the goal of 3.97, and a run at full rate leaves no slot for commits or counter reads.
     - serious
     - The block accepts a header in every slot. Throughput is measured with a header in every
       slot and no table traffic (4.0 per cycle), and a second run at seven slots in eight shows
       that batches and counter reads complete.
     - bench run workload (``bench_lookups_per_cycle``), bench run sustained
   * - R4
     - The level decode (mask, 15-bit child count, 9-bit add and the wire to address pins at the
       far end of a pin channel) came to about 740 ps at SS in SLVT against 689 ps, and about
       780 ps between two pairs across the spine (both estimates).
     - serious
     - Nodes store the child counts after bits 3, 7 and 11. The read cycle selects the group's
       count, the decode adds at most three bits and the base, and every SRAM turns its address
       end toward the spine.
     - placed timing of sav_pipe (within 5% of the period at SS), then sign-off timing
   * - R5
     - Level 11 to the result address (internal match, count, 12-bit add, best-match choice and
       about 190 um of wire to four banks) came to about 960 ps in one cycle (estimate).
     - serious
     - The result index is registered at edge 25 and the address latched at edge 26, using the
       cycle that was planned as spare. The latency stays at the limit of 34 (see S1).
     - bench run workload (``bench_latency_cycles``), placed timing of sav_pipe
   * - R6
     - A counter read accepted and waiting for a free read cycle never got RVALID when ``rst_n``
       fell. With ``s_axi_aresetn`` instead, the late answer was returned to the next read.
     - serious
     - Each reset is synchronized into both domains. A core reset ends an accepted transfer with
       SLVERR, and an AXI reset clears the core side of the pending request. The core side takes
       the AXI reset from the slave's synchronizer, so both act at the same edge.
     - bench runs core_reset and axi_reset (a read and a write in flight, then an access in the
       first cycle after the reset ends, and short pulses from 50 ps to three cycles)
   * - R7
     - A read of the counter cleared last, in the first AXI cycle after core reset, returned
       power-up contents, and a COMMIT in that window raced the action table clear.
     - serious
     - The slave accepts no transfer until initialization ends, whose length is stated in cycles
       (``hdr_slot[1]`` at ``E0 + 272``).
     - bench run core_reset (an AXI read and a header in the first cycle, every counter zero)
   * - R8
     - After an AXI reset, 40 stale rows of an uncommitted batch were applied with the next batch.
       After a core reset, software committed a batch whose first half was lost.
     - serious
     - An AXI reset discards an uncommitted batch. A core reset sets the sticky ``reset_seen``,
       and COMMIT is refused until software clears it (extended by S5).
     - bench runs axi_reset and core_reset
   * - R9
     - A second batch overwrote journal entries not yet applied, its writes overtook lane 1's
       switch into rows the old roots still reached, and two batches' action writes overflowed
       the overlay.
     - serious
     - From COMMIT until done, journal writes and COMMIT are refused with SLVERR and ``busy`` is
       set. Rows that only the old roots reach become free at done (root writes added by S4).
     - bench runs busy_refusal and batch_atomic
   * - R10
     - Route 10.1.16.0/22 from AS B with ROAs /22 max 22 AS B and /16 max 24 AS A: both cover the
       route, and the state was not defined.
     - minor
     - Valid if any covering entry matches, otherwise invalid if any covers, otherwise not-found.
     - bench run rpki_directed
   * - R11
     - A ROA with AS 0 validated a route stored with origin 0.
     - minor
     - An entry with AS 0 never matches.
     - bench run rpki_directed
   * - R12
     - ROA 2001:db8::/32 max 64 wrapped to 0 in the 6-bit field and gave invalid.
     - minor
     - Software stores ``min(maxLength, 48)``.
     - the reference model, bench run rpki_directed
   * - R13
     - An AXI counter read and an increment could meet on one register file row in one cycle.
     - minor
     - The AXI read passes through the forwarding compare of the increments and returns every
       earlier increment.
     - bench run counters (a read while both lanes hit the counter)
   * - R14
     - Synchronous resets behind synchronizers and a registered partition reset left
       ``vrd_valid`` high for a few cycles after a reset was asserted.
     - minor
     - The bound is stated in cycles for each reset.
     - bench runs core_reset and axi_reset
   * - R15
     - Top lane numbering broke at ``LANES = 1``.
     - minor
     - Top lane index ``LANES x p + l``.
     - a build and bench run at ``LANES = 1``, made once
   * - R16
     - The ECO could exceed 150 cells if synthesis merged the five AS compares into one tree.
     - minor
     - The per-entry origin-match and length signals are kept as named nets.
     - the ECO's cell count
   * - R17
     - The 42 um action SRAM did not fit a 40 um spine.
     - minor
     - The spine is 44 um and the partition about 222 um tall.
     - floorplan check
   * - R18
     - The top's share of the drop depends on the bump model. At a similar power density, one
       point source per bump gives about 2.7% and a feed spread over each pad about 1.3% (both
       estimates), against a first top share of 2.2%.
     - closed
     - The limit is split as 0.5% in the partition, which is fed over all its M5 pins, and 2.5% at
       the top. The specification states the bump pitch, and the drop analysis takes those sites
       as its sources, each spread over the straps under its pad. In release run r13 the top's drop
       is 2.40% on VDD and 2.23% on VSS and the partition's 0.20% and 0.22%, each within its share.
     - top ir check (passes in run r13)
   * - R19
     - A trunk padded with cells could reach ``u_pipe0`` and ``u_pipe3`` about 50 ps apart at FF
       (estimate).
     - closed
     - Every branch of the trunk is built from the same buffers and wire length. On the built tree
       the four partition clock pins arrive within 1 ps of each other at SS and FF since the
       trunk's split was balanced (run r09). In release run r13 the top's clock and port skew
       checks pass in sign-off and flat timing passes at both corners.
     - flat timing at both corners, port skew in sign-off timing (both pass in run r13)

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The latency mixed two reference points. From the edge that samples the header to the edge
       that drives the verdict it is 33, which suggested a spare cycle. Between sampling edges it
       is 34, the limit, so using that cycle would have broken the limit.
     - serious
     - Latency is defined between sampling edges and stated as 34 cycles, with no spare cycle.
     - bench run workload (``bench_latency_cycles`` measured between sampling edges)
   * - S2
     - A reset asserted asynchronously reached the synchronous reset logic between edges, so an
       AXI reset just before an edge could corrupt a request passing into the core.
     - serious
     - In each synchronizer the asynchronously cleared stages are followed by two plain flops, and
       every reset is driven from the last one, so assertion is synchronous too. The last cleared
       stage of the AXI synchronizer also holds the slave's response valids low, and drives no
       register.
     - bench runs axi_reset and core_reset (a request pending as the reset falls, and short pulses), and the
       sign-off crossings check, which holds each raw reset to the first stages of its synchronizers
   * - S3
     - A commit switched all four roots even when only one was staged. After an AXI reset had
       discarded the staged roots, three tables vanished.
     - serious
     - Each staged root has a changed flag and a pipe mask. A pipe loads only the flagged roots of
       its mask, and the flags clear at done and on discard.
     - bench runs busy_refusal (a commit of one root, a per-root pipe mask), batch_atomic and
       axi_reset
   * - S4
     - Roots staged for the next batch could replace those of the batch being applied.
     - serious
     - Root writes are refused with SLVERR while busy.
     - bench run busy_refusal
   * - S5
     - A batch filled across an AXI reset was committed with its first part missing, and after a
       core reset rows of the old batch stayed in the journal.
     - serious
     - ``reset_seen`` is set by either reset and blocks COMMIT. Its W1C also empties the journal
       and discards the staged roots.
     - bench runs axi_reset and core_reset
