--- a/model/sav_model.py
+++ b/model/sav_model.py
@@ -13,6 +13,7 @@
 NOT_FOUND = 0
 VALID = 1
 INVALID = 2
+INVALID_LENGTH = 3
 
 TARGET_RESULT = 12
 TARGET_BUCKET = 16
@@ -85,14 +86,19 @@
         return NOT_FOUND
     route = max(covering, key=lambda r: r.length)
     found = False
+    origin = False
     for roa in roas:
         if roa.family != family or roa.length > route.length:
             continue
         if not in_prefix(address, roa.address, roa.length):
             continue
         found = True
-        if roa.asn != 0 and roa.asn == route.origin and stored_max_length(roa.max_length) >= route.length:
-            return VALID
+        if roa.asn != 0 and roa.asn == route.origin:
+            if stored_max_length(roa.max_length) >= route.length:
+                return VALID
+            origin = True
+    if origin:
+        return INVALID_LENGTH
     return INVALID if found else NOT_FOUND
 
 
@@ -213,8 +219,9 @@
 
 
 # loose (pair, entry) drops the fourth low prefix bit from the compare of one entry position in one
-# bucket pair, to ask whether a table can tell
-def roa_state(memory, root, address, length, origin, skew=None, loose=None):
+# bucket pair, and blind (pair, entry) drops the origin match of one entry position, to ask whether a
+# table can tell
+def roa_state(memory, root, address, length, origin, skew=None, loose=None, blind=None):
     chosen = None
     for level, word in walk(memory, root, address, skew):
         if 4 * level <= min(length, 44):
@@ -225,6 +232,7 @@
     bucket = memory.bucket(index)
     key_nibble = nibble(address, level)
     covered = False
+    origin_match = False
     for e in range(ENTRIES):
         f = entry_fields(bucket, e)
         if not f["valid"] or f["length"] > length:
@@ -239,20 +247,24 @@
             if ours != theirs:
                 continue
         covered = True
-        if f["asn"] != 0 and f["asn"] == origin and f["max_length"] >= length:
-            return VALID
+        if f["asn"] != 0 and f["asn"] == origin and blind != (index >> 8, e):
+            if f["max_length"] >= length:
+                return VALID
+            origin_match = True
+    if origin_match:
+        return INVALID_LENGTH
     return INVALID if covered else NOT_FOUND
 
 
 def lookup_state(memory, family, address, route_roots=None, roa_roots=None, route_skew=None, roa_skew=None,
-                 result_skew=None, loose=None):
+                 result_skew=None, loose=None, blind=None):
     route_root = (route_roots or memory.roots)[2 * family]
     roa_root = (roa_roots or memory.roots)[2 * family + 1]
     result = route_lookup(memory, route_root, address, route_skew, result_skew)
     if result is None:
         return NOT_FOUND
     length, origin = result
-    return roa_state(memory, roa_root, address, length, origin, roa_skew, loose)
+    return roa_state(memory, roa_root, address, length, origin, roa_skew, loose, blind)
 
 
 # abstract tries
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,8 +8,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from sav_model import (  # noqa: E402
-    INVALID, JOURNAL_ENTRIES, NOT_FOUND, OVERLAY_ENTRIES, PIPES, VALID, Batch, System, ipv6, lookup_state,
-    pack_key, popcount, unpack_key,
+    INVALID, INVALID_LENGTH, JOURNAL_ENTRIES, NOT_FOUND, OVERLAY_ENTRIES, PIPES, VALID, Batch, System, ipv6,
+    lookup_state, pack_key, popcount, unpack_key,
 )
 from tables import V4, V6  # noqa: E402
 import tables  # noqa: E402
@@ -443,7 +443,7 @@
     batch = Batch(case.system, case.rng)
     logical = build(case, batch, {1: v6, 0: v4})
     per_pipe_actions(batch, case.rng, [1, 2], [NOT_FOUND, VALID])
-    actions(batch, case.rng, [1, 2], [INVALID], mask=0xF)
+    actions(batch, case.rng, [1, 2], [INVALID, INVALID_LENGTH], mask=0xF)
     case.load(batch, logical)
     case.write(STATUS, BUSY | DONE)
     case.read(STATUS, DONE, BUSY | DONE)
@@ -455,6 +455,7 @@
     case.drain()
     child_decode(case)
     deep_buckets(case)
+    length_buckets(case)
     for index in sample_counters(case, [1, 2, 5]):
         case.counter(index)
     case.end()
@@ -588,7 +589,7 @@
             changes = [(lookup_state(memory, f, a), lookup_state(memory, f, a, loose=(pair, entry)))
                        for f, a in addresses]
             told.append(sorted(set(c for c in changes if c[0] != c[1])))
-        names = ("not-found", "valid", "invalid")
+        names = ("not-found", "valid", "invalid", "invalid-length")
         print("  %s: /48 compare, bucket pair %d: %s" % (case.name, pair, ", ".join(
             "entry %d %s" % (e, " and ".join("%s to %s" % (names[a], names[b]) for a, b in t))
             for e, t in enumerate(told))))
@@ -596,6 +597,51 @@
         assert not missed, "%s: entries %s of pair %d never decided by the fourth low bit" % (case.name, missed, pair)
 
 
+# each peer and pipe gets its own state-3 action, so a verdict that takes another row shows
+def length_batch(case, peers):
+    (v6, placement, v6_addresses), (v4, v4_addresses) = tables.length_buckets(), tables.length_v4()
+    batch = Batch(case.system, case.rng, junk=True)
+    logical = build(case, batch, {V6: v6}, placement=placement)
+    logical.update(build(case, batch, {V4: v4}))
+    per_pipe_actions(batch, case.rng, peers, [INVALID_LENGTH])
+    actions(batch, case.rng, peers[-1:], [VALID, INVALID])
+    case.load(batch, logical)
+    return v6_addresses + v4_addresses
+
+
+# peers 9, 17 and 33 differ from peer 1 in one of the upper bits of the action row
+def length_buckets(case):
+    peers = [1, 2, 5, 9, 17, 33]
+    addresses = length_batch(case, peers)
+    keys = keys_for(addresses, peers)
+    start = case.add_headers(keys)
+    case.traffic(TRAFFIC_SEVEN, start, len(keys))
+    case.idle(every_lane(keys))
+    case.traffic(TRAFFIC_OFF)
+    case.drain()
+    case.length_keys = (case.version, addresses)
+
+
+# a slot of a pair tells when some key changes its state as that entry loses its origin match
+def length_report(case):
+    version, addresses = case.length_keys
+    memory = case.versions[version][0][0]
+    names = ("not-found", "valid", "invalid", "invalid-length")
+    states = [lookup_state(memory, f, a) for f, a in addresses]
+    print("  %s: invalid-length keys, %s" % (case.name, ", ".join(
+        "%s %d" % (name, states.count(s)) for s, name in enumerate(names))))
+    for pair in (0, 1):
+        told = []
+        for entry in range(5):
+            changes = [(s, lookup_state(memory, f, a, blind=(pair, entry))) for s, (f, a) in zip(states, addresses)]
+            told.append(sorted(set(c for c in changes if c[0] != c[1])))
+        print("  %s: origin match, bucket pair %d: %s" % (case.name, pair, ", ".join(
+            "entry %d %s" % (e, " and ".join("%s to %s" % (names[a], names[b]) for a, b in t))
+            for e, t in enumerate(told))))
+        missed = [e for e, t in enumerate(told) if (INVALID_LENGTH, INVALID) not in t or (VALID, INVALID_LENGTH) not in t]
+        assert not missed, "%s: entries %s of pair %d never decide invalid-length alone" % (case.name, missed, pair)
+
+
 def sample_counters(case, peers):
     indices = []
     for p in range(PIPES):
@@ -667,9 +713,11 @@
     peers = [7, 8, 9, 33]
     first = tables.random_set(rng)
     second = tables.random_set(rng, base=first)
+    first = tuple(tables.short_roas(rng, t, 5) for t in first)
+    second = tuple(tables.short_roas(rng, t, 5) for t in second)
     batch = Batch(case.system, rng, junk=True)
     logical = build(case, batch, {0: first[0], 1: first[1]})
-    actions(batch, rng, peers[:2], [NOT_FOUND, VALID, INVALID])
+    actions(batch, rng, peers[:2], [NOT_FOUND, VALID, INVALID, INVALID_LENGTH])
     case.load(batch, logical)
     keys = tables.random_keys(rng, [first, second], peers, 480)
     case.add_headers(keys)
@@ -689,7 +737,7 @@
             pointer = batch.build_roas(second[family][1], pipes)
             logical[k] = ([], second[family][1])
         batch.stage_root(k, pointer, True, mask)
-    per_pipe_actions(batch, rng, peers[2:3], [VALID, INVALID])
+    per_pipe_actions(batch, rng, peers[2:3], [VALID, INVALID, INVALID_LENGTH])
     case.load(batch, logical)
     case.idle(1000)
     case.traffic(TRAFFIC_OFF)
@@ -869,7 +917,7 @@
     case.w1c(RESET_SEEN)
     case.read(ROOT + 4, 0, CHANGED)
     batch = Batch(case.system, rng)
-    per_pipe_actions(batch, rng, peers, [VALID, INVALID])
+    per_pipe_actions(batch, rng, peers, [VALID, INVALID, INVALID_LENGTH])
     live = min(batch.reached[0][0][0])
     batch.extra_entries.append((0, 0, live, rng.getrandbits(128)))
     case.stage(batch)
@@ -1128,7 +1176,7 @@
     v6, v4 = tables.directed()
     batch = Batch(case.system, rng)
     logical = build(case, batch, {1: v6, 0: v4})
-    actions(batch, rng, [1, 2], [NOT_FOUND, VALID, INVALID])
+    actions(batch, rng, [1, 2], [NOT_FOUND, VALID, INVALID, INVALID_LENGTH])
     case.load(batch, logical)
     keys = keys_for(tables.directed_addresses(), [1, 2, 5, 63, 0])
     start = case.add_headers(keys)
@@ -1163,6 +1211,24 @@
     for index in touched:
         case.counter(index)
 
+    # a second burst on the invalid-length tables, whose counts add to those of the first. The hot
+    # key only reached state 1
+    peers = [1, 2, 5, 63]
+    keys = keys_for(length_batch(case, peers[:3]), peers)
+    start = case.add_headers(keys)
+    case.traffic(TRAFFIC_BURST, start, len(keys), burst=len(keys))
+    case.idle(200)
+    case.drain()
+    for p in range(PIPES):
+        for peer in peers + [0]:
+            index = (p << 8) | (peer << 2) | INVALID_LENGTH
+            case.counter(index, exact=case.burst_counts.get(index, 0))
+        case.counter((p << 8) | (5 << 2) | INVALID, exact=case.burst_counts.get((p << 8) | (5 << 2) | INVALID, 0))
+    for p in range(PIPES):
+        seen = [peer for peer in peers if case.burst_counts.get((p << 8) | (peer << 2) | INVALID_LENGTH)]
+        assert len(seen) == len(peers), "counters: pipe %d counts state 3 only for peers %s" % (p, seen)
+    case.traffic(TRAFFIC_OFF)
+
     keys = action_sweep(case)
     strobes(case, keys)
     case.traffic(TRAFFIC_OFF)
@@ -1350,7 +1416,7 @@
     for following in (second, third):
         batch = Batch(case.system, rng, junk=True)
         logical = build(case, batch, {0: following[0], 1: following[1]})
-        per_pipe_actions(batch, rng, peers[:1], [VALID, INVALID])
+        per_pipe_actions(batch, rng, peers[:1], [VALID, INVALID, INVALID_LENGTH])
         case.load(batch, logical, traffic_check=False)
         for p in range(PIPES):
             case.counter((p << 8) | (peers[0] << 2) | VALID)
@@ -1405,6 +1471,7 @@
         if name == "rpki_directed":
             decode_report(case)
             deep_report(case)
+            length_report(case)
 
 
 if __name__ == "__main__":
--- a/model/tables.py
+++ b/model/tables.py
@@ -389,3 +389,104 @@
             roas += [a for a in order if a]
             placement[(11, depth >> 4)] = (range(256 * pair, 256 * pair + 256), order)
     return (sorted(routes), sorted(roas)), placement, addresses
+
+
+# invalid-length buckets. The five roles of a cell take the five slots of its level-11 bucket and
+# rotate by one slot from cell to cell, so that in each bucket pair every role meets every slot
+LENGTH_ORIGIN = 4240000000
+LENGTH_OTHER = 4240000001
+LENGTH_THIRD = 4240000002
+
+# nibble of the key, route nibble, route length and origin
+LENGTH_KEYS = [
+    (0x0, 0x0, 48, LENGTH_ORIGIN),
+    (0x1, 0x0, 46, LENGTH_ORIGIN),
+    (0x2, 0x2, 48, 0),
+    (0x3, 0x2, 47, LENGTH_ORIGIN),
+    (0x4, 0x4, 48, LENGTH_ORIGIN),
+    (0x5, 0x0, 44, LENGTH_ORIGIN),
+    (0x6, 0x6, 48, LENGTH_OTHER),
+    (0x7, 0x7, 48, LENGTH_THIRD),
+    (0x8, 0x8, 48, LENGTH_ORIGIN),
+    (0x9, 0x9, 48, LENGTH_OTHER),
+    (0xA, 0x0, 44, LENGTH_ORIGIN),
+]
+
+
+def length_buckets():
+    routes, roas, placement, addresses = set(), [], {}, []
+    base = ipv6("2001:db8:5100::")
+    cell = 0
+    for pair in (0, 1):
+        for slot in range(5):
+            depth = base | (cell << 4)
+            short_max = 45 + cell % 3
+            # short, other, zero, upper and fits
+            roles = [
+                Roa(V6, depth, 45, short_max, LENGTH_ORIGIN),
+                Roa(V6, depth, 45, 48, LENGTH_OTHER),
+                Roa(V6, depth, 46, 46 if cell % 2 else 48, 0),
+                Roa(V6, depth | 0x8, 45, (48, 64, 128)[cell % 3], LENGTH_ORIGIN),
+                Roa(V6, depth | 0x4, 46, 48, LENGTH_ORIGIN),
+            ]
+            order = [None] * 5
+            for rank, roa in enumerate(roles):
+                order[(rank + slot) % 5] = roa
+            roas += roles
+            placement[(11, depth >> 4)] = (range(256 * pair, 256 * pair + 256), order)
+            for key, route, length, origin in LENGTH_KEYS:
+                routes.add(Route(V6, canonical(depth | route, length), length, origin))
+                addresses.append((V6, depth | key))
+            cell += 1
+    return (sorted(routes), sorted(roas)), placement, addresses
+
+
+def length_v4():
+    routes = [
+        route4("172.16.5.0", 24, 65010),
+        route4("172.16.6.0", 24, 65010),
+        route4("172.16.7.0", 24, 65020),
+        route4("172.16.0.0", 16, 65010),
+        route4("172.17.0.0", 16, 0),
+        route4("172.17.128.0", 20, 0),
+        route4("172.17.200.0", 24, 0),
+        route4("172.18.1.1", 32, 65030),
+        route4("172.18.1.2", 32, 65030),
+        route4("172.18.2.0", 23, 65030),
+        route4("172.40.0.0", 14, 65040),
+    ]
+    roas = [
+        roa4("172.16.0.0", 16, 23, 65010),
+        roa4("172.16.0.0", 12, 24, 65020),
+        roa4("172.16.6.0", 24, 24, 65010),
+        roa4("172.17.0.0", 16, 16, 0),
+        roa4("172.17.0.0", 16, 24, 0),
+        roa4("172.18.0.0", 16, 31, 65030),
+        roa4("172.18.1.2", 32, 32, 65030),
+        roa4("172.18.2.0", 23, 23, 65030),
+        roa4("172.40.0.0", 14, 14, 65040),
+    ]
+    addresses = []
+    for r in routes:
+        for a in edges(V4, r.address, r.length):
+            addresses.append((V4, a))
+    return (routes, roas), addresses
+
+
+# a roa of the route's own origin a few bits shorter than the route, with a maximum length below it
+def short_roas(rng, table, count):
+    routes, roas = table
+    roas = list(roas)
+    candidates = [r for r in routes if r.origin != 0 and r.length > 0]
+    attempts = 0
+    added = 0
+    while added < count and candidates and attempts < 200:
+        attempts += 1
+        r = rng.choice(candidates)
+        length = rng.randint(max(0, r.length - 12), r.length - 1)
+        roa = Roa(r.family, canonical(r.address, length), length, rng.randint(length, r.length - 1), r.origin)
+        if roa in roas or largest_bucket(roas + [roa]) > 5:
+            continue
+        roas.append(roa)
+        added += 1
+    return routes, sorted(roas)
