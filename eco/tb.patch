--- a/tb/sav_tb.sv
+++ b/tb/sav_tb.sv
@@ -123,6 +123,7 @@
 
   string test_name;
   string case_base;
+  string case_folder;
   int seed;
   real period_ns;
   real high_ns;
@@ -177,6 +178,7 @@
 
   // figures
   int verdicts;
+  int state_verdicts [4];
   int latency_min;
   int latency_max;
   int measure_from;
@@ -398,6 +400,7 @@
       fail($sformatf("lane %0d: header %0d key %018h sampled at edge %0d: verdict state %0d action %08h, expected%s",
                      lane, index, headers[index][71:0], expect_edge[lane][slot], data[33:32], data[31:0], expected));
     end else begin
+      state_verdicts[data[33:32]]++;
       lane_min[lane] = found;
       if (expect_lo[lane][slot] < expect_hi[lane][slot]) begin
         during_batch++;
@@ -865,11 +868,11 @@
       for (int p = 0; p < PIPES; p++)
         for (int r = 0; r < 256; r++)
           action_table[v][p][r] = '0;
-    $readmemh({"tests/cases/", case_base, ".axi"}, script);
-    $readmemh({"tests/cases/", case_base, ".hdr"}, headers);
-    $readmemh({"tests/cases/", case_base, ".act"}, action_list);
+    $readmemh({case_folder, "/", case_base, ".axi"}, script);
+    $readmemh({case_folder, "/", case_base, ".hdr"}, headers);
+    $readmemh({case_folder, "/", case_base, ".act"}, action_list);
     if (script[0][127:120] == 8'hFF) begin
-      fail({"no script in tests/cases/", case_base, ".axi"});
+      fail({"no script in ", case_folder, "/", case_base, ".axi"});
     end
     for (int n = 0; n < MAX_ACTIONS && action_list[n][51:44] != 8'hFF; n++) begin
       version = int'(action_list[n][51:44]);
@@ -911,6 +914,7 @@
     closed_headers = 0;
     previous_slot = 2'b00;
     verdicts = 0;
+    for (int s = 0; s < 4; s++) state_verdicts[s] = 0;
     latency_min = 1 << 30;
     latency_max = 0;
     measure_from = 0;
@@ -958,6 +962,10 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "rpki_directed";
     case_base = test_name;
     if ($value$plusargs("seed=%d", seed)) case_base = $sformatf("%s_%0d", test_name, seed);
+
+    // the revision's cases lie in its own tree, while sign-off runs every bench from the project's root
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
     high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
     low_ns = period_ns - high_ns;
@@ -986,6 +994,8 @@
     if (slverr_after_core_reset > 0) $display("note: %0d transfers ended with SLVERR across a core reset", slverr_after_core_reset);
     if (abandoned_transfers > 0) $display("note: %0d transfers dropped by s_axi_aresetn", abandoned_transfers);
     $display("note: %0d headers presented, %0d verdicts checked", headers_presented, verdicts);
+    $display("note: verdicts that matched by state: %0d not-found, %0d valid, %0d invalid, %0d invalid-length",
+             state_verdicts[0], state_verdicts[1], state_verdicts[2], state_verdicts[3]);
     if (during_batch > 0) begin
       $display("note: %0d verdicts sampled while a batch was applied, %0d of them on the new tables", during_batch,
                switched_early);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,8 +3,10 @@
 
 ``sav_tb`` drives ``sav_top`` (instance ``dut``) as the parser, the traffic manager and the AXI
 software at once, and checks every verdict, response and counter read against the reference
-model in ``model/``. It reads its stimulus and expectations from ``tests/cases`` with
-``$readmemh`` and has no DPI, file output or parameter override. The core clock comes from
+model in ``model/``. It reads its stimulus and expectations with ``$readmemh`` from
+``tests/cases``, or from the folder that ``+cases`` names, and has no DPI, file output or
+parameter override. Sign-off runs the invalid-length revision's bench from the project's root
+with ``+cases=build/eco/tree/tests/cases``, the cases that its own model generated. The core clock comes from
 ``+period_ns`` and ``s_axi_aclk`` is the core clock divided by two with aligned rising edges.
 Inputs change and outputs are sampled at the falling edge of ``clk``, so the bench sees the
 same cycle numbering as the interface, and an AXI ready is read a quarter period after the
@@ -26,7 +28,7 @@
      - register map and strobes, a write and read presented together, the directed RPKI cases
        (/48 routes and ROAs, valid against invalid, AS 0, maximum length above 48, maximum length
        below the route, not-found with and without a route), then the child decode and result
-       index tables and the /48 buckets below
+       index tables, the /48 buckets and the invalid-length buckets below
      - R1, R4, R10, R11, R12
    * - ``+test=family_split``
      - IPv4 38.0.0.0/8 against IPv6 2600::/12 and 2600:1000::/24, IPv6 roots invalid, then
@@ -35,8 +37,9 @@
        batch of only action writes (see *Roots in row 0 and invalid roots* below)
      - R2
    * - ``+test=random_tables +seed=1``
-     - random tables of both families, then a partial root commit with random pipe masks under
-       traffic
+     - random tables of both families with five more ROAs per family that are shorter than a
+       route of the same origin and end below it, then a partial root commit with random pipe
+       masks under traffic
      - R1
    * - ``+test=batch_atomic``
      - three batches under traffic with the atomicity check, action writes through the overlay,
@@ -64,8 +67,9 @@
      - R6, R8
    * - ``+test=counters``
      - exact counts from a burst, the counter address range, reads while both lanes of every pipe
-       hit one counter, the high word after a low word, then the action table of every peer and
-       the ``JDATA`` byte strobes (see *Action rows and byte strobes* below)
+       hit one counter, the high word after a low word, then a second burst on the invalid-length
+       tables and exact counts of state 3 for five peers in every pipe, then the action table of
+       every peer and the ``JDATA`` byte strobes (see *Action rows and byte strobes* below)
      - R13
    * - ``+test=phase_error``
      - headers while ``hdr_slot[1]`` is low (initialization and core reset), headers in the wrong
@@ -85,7 +89,8 @@
      - R1
 
 Every run prints ``FIGURE latency_cycles`` (from the edge that samples a header to the edge
-that samples its verdict) and ``FIGURE cycles``.
+that samples its verdict) and ``FIGURE cycles``, and a note of how many verdicts it checked in
+each state.
 
 Checks
 ------
@@ -161,6 +166,58 @@
 ``JCOUNT`` is not zero. Each must answer SLVERR, and ``JCOUNT`` must not grow. The register
 checks at the start of the run do the same with an empty journal.
 
+Invalid-length buckets
+----------------------
+
+The last batch of the directed run replaces the tries of both families. In IPv6 it holds ten
+level-11 ROA nodes, five with buckets below index 256 and five above. Each bucket holds five
+ROAs in five roles, and the roles are rotated by one slot from node to node, so that every role
+takes every slot of both pairs:
+
+.. list-table::
+   :header-rows: 1
+
+   * - role
+     - ROA within the node's /44
+     - AS
+     - maximum length
+   * - short
+     - /45, nibbles 0 to 7
+     - the node's origin
+     - 45, 46 or 47
+   * - other
+     - /45, nibbles 0 to 7
+     - another AS
+     - 48
+   * - zero
+     - /46, nibbles 0 to 3
+     - 0
+     - 46 or 48
+   * - upper
+     - /45, nibbles 8 to 15
+     - the node's origin
+     - 48, 64 or 128 (stored as 48)
+   * - fits
+     - /46, nibbles 4 to 7
+     - the node's origin
+     - 48
+
+Each node has eleven keys, one per last nibble, under routes of lengths 44 to 48. Nibble 0 is a
+/48 of the node's origin, covered by the short ROA beside another AS and AS 0, so it is
+invalid-length. Nibbles 1 and 3 take /46 and /47 routes, which are valid or invalid-length as the
+short ROA's maximum length decides. Nibble 2 is a /48 of origin 0, which is invalid whatever the
+maximum length of the AS 0 ROA. Nibble 4 meets the short and the fitting ROA and is valid.
+Nibbles 6 to 9 are valid or invalid by the other and upper ROAs, and nibbles 5 and 10 see only a
+/44 route and are not-found. ``make cases`` prints, for each pair and slot, which changes of
+state the model sees when that slot loses its origin match, and stops unless every slot of both
+pairs turns an invalid-length key into invalid and a valid key into invalid-length.
+
+The IPv4 part has a /24 whose only origin ROA is a /16 of maximum length 23 beside a /12 of
+another AS, a /24 with that /16 and its own /24 ROA, three routes of origin 0 under two AS 0 ROAs
+of maximum length 16 and 24, and two /32 routes, one under a /16 of maximum length 31 and one
+with its own /32 ROA. Each of peers 1, 2, 5, 9, 17 and 33 has its own state-3 action in every
+pipe, and the last four differ from peer 1 in one of the upper four bits of the action row.
+
 Roots in row 0 and invalid roots
 --------------------------------
 
@@ -248,7 +305,13 @@
   ``done`` read, and ``done`` is polled every ten cycles or so.
 * An SLVERR for a read in flight at a core reset needs the design to hold that read, which the
   full traffic of ``core_reset`` does in this revision (the run prints a note when it happens).
-* Not covered: a journal write beyond 256 entries, strobes on ``ROOT`` writes, state 3, scan.
+* Not covered: a journal write beyond 256 entries, strobes on ``ROOT`` writes, scan.
+* The invalid-length buckets control slots only for ROAs of /45 to /48 in level-11 nodes. State 3
+  from an ancestor's ROA in a shallower bucket comes from the directed tables, the IPv4 part and
+  the random tables, in whatever slot the generator picks.
+* ``batch_atomic`` and ``family_split`` never reach state 3, so the atomic switch of a state-3
+  action is seen only in the random runs, whose second batch writes state-3 actions per pipe.
+* In the random runs about 15% (seed 1) and 8% (seed 2) of the verdicts are invalid-length.
 * Random tables are small (about 12 routes and 10 ROAs per family, at most 256 journal entries
   per batch) and each batch rebuilds its tries whole instead of sharing nodes with the last
   version.
@@ -322,6 +385,23 @@
    * - ``JWRITE`` refused with an empty journal
      - ``rpki_directed.axi`` with the target 21 write of the register checks changed to 20
      - answered OKAY instead of SLVERR, and ``JCOUNT`` read 1
+   * - invalid-length cases
+     - ``rpki_directed`` generated by a model in which AS 0 matches origin 0
+     - 223 errors, 16 keys of the invalid-length batch expect another state
+   * - invalid-length cases
+     - ``rpki_directed`` generated by a model that reports invalid instead of invalid-length
+     - 391 errors, 25 keys of the invalid-length batch expect another state
+   * - invalid-length cases
+     - ``rpki_directed`` generated by a model that takes a maximum length equal to the route's
+       length as too short
+     - 6,150 errors, 44 keys of the invalid-length batch expect another state
+   * - origin-match slots in ``make cases``
+     - the last two models
+     - the generator stops on every slot of pair 0
+   * - exact state-3 counts
+     - ``counters.axi`` with the expected count of counter 1023 (pipe 3, peer 63, state 3) one
+       too high
+     - the read returns 15 instead of 16
 
 The checks added for the second mutant draw were each seen to fail on the design with the fault
 they answer.
@@ -359,8 +439,10 @@
 allocates nodes, results and buckets copy-on-write, and checks its encoded lookup against a
 direct RPKI evaluation of the route and ROA lists. It also stops when a child decode cell does
 not tell a sibling, when a slot of a bucket pair is not decided by the fourth bit of any /48
-key, when the keys of ``core_reset`` find too few routes and ROAs in either family to show a
-root that kept its pointer, or when a run holds more action lines than the bench reads.
+key, when a slot of a bucket pair does not decide invalid-length alone, when the second burst of
+``counters`` leaves a peer of a pipe without a state-3 count, when the keys of ``core_reset``
+find too few routes and ROAs in either family to show a root that kept its pointer, or when a run
+holds more action lines than the bench reads.
 ``make bench`` builds the bench under
 ``build/bench`` with ``SIM_VERILATOR`` (Verilator unless ``tools/`` names another) and runs all
 twelve runs, and ``make bench-four-state`` runs them in the four-state simulator that
