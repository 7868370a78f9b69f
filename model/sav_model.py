import copy
from collections import namedtuple

LEVELS = 12
NODE_POINTERS = 512
RESULT_COUNT = 3072
BUCKET_COUNT = 512
ENTRIES = 5
PIPES = 4
JOURNAL_ENTRIES = 256
OVERLAY_ENTRIES = 8

NOT_FOUND = 0
VALID = 1
INVALID = 2

TARGET_RESULT = 12
TARGET_BUCKET = 16
TARGET_ACTION = 20

Route = namedtuple("Route", "family address length origin")
Roa = namedtuple("Roa", "family address length max_length asn")

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def popcount(value):
    return bin(value).count("1")


def prefix_mask(length):
    return (MASK48 << (48 - length)) & MASK48


def canonical(address, length):
    return address & prefix_mask(length)


def nibble(address, level):
    return (address >> (44 - 4 * level)) & 0xF


def prefix_bits(address, start, count):
    if count == 0:
        return 0
    return (address >> (48 - start - count)) & ((1 << count) - 1)


def in_prefix(address, prefix_address, length):
    return canonical(address, length) == canonical(prefix_address, length)


def ipv4(text):
    parts = [int(p) for p in text.split(".")]
    value = (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]
    return value << 16


def ipv6(text):
    head = text.split("::")[0] if "::" in text else text
    groups = [int(g, 16) for g in head.split(":") if g != ""]
    groups = (groups + [0, 0, 0])[:3]
    return (groups[0] << 32) | (groups[1] << 16) | groups[2]


def stored_max_length(max_length):
    return min(max_length, 48)


def pack_key(tag, peer, family, address):
    return (tag << 55) | (peer << 49) | (family << 48) | (address & MASK48)


def unpack_key(key):
    return (key >> 55) & 0x1FFFF, (key >> 49) & 0x3F, (key >> 48) & 1, key & MASK48


# ideal rpki verdict from the route and roa lists

def ideal_state(routes, roas, family, address):
    covering = [r for r in routes if r.family == family and in_prefix(address, r.address, r.length)]
    if not covering:
        return NOT_FOUND
    route = max(covering, key=lambda r: r.length)
    found = False
    for roa in roas:
        if roa.family != family or roa.length > route.length:
            continue
        if not in_prefix(address, roa.address, roa.length):
            continue
        found = True
        if roa.asn != 0 and roa.asn == route.origin and stored_max_length(roa.max_length) >= route.length:
            return VALID
    return INVALID if found else NOT_FOUND


# memory of one pipe, as the journal leaves it

class PipeMemory:
    def __init__(self):
        self.levels = [dict() for _ in range(LEVELS)]
        self.results = [dict() for _ in range(4)]
        self.buckets = [dict() for _ in range(4)]
        self.actions = [0] * 256
        self.roots = [(False, 0)] * 4

    def write(self, target, row, data):
        if target < LEVELS:
            self.levels[target][row] = data
        elif target < TARGET_BUCKET:
            self.results[target - TARGET_RESULT][row] = data
        elif target < TARGET_ACTION:
            self.buckets[target - TARGET_BUCKET][row] = data
        elif target == TARGET_ACTION:
            self.actions[row] = data & 0xFFFFFFFF
        else:
            raise ValueError("bad target %d" % target)

    def node(self, level, pointer):
        row = self.levels[level].get(pointer >> 1)
        if row is None:
            raise KeyError("level %d row %d read but never written" % (level, pointer >> 1))
        return (row >> (64 * (pointer & 1))) & MASK64

    def result(self, index):
        q, r = divmod(index, 3)
        row = self.results[q >> 8].get(q & 0xFF)
        if row is None:
            raise KeyError("result %d read but never written" % index)
        word = (row >> (42 * r)) & ((1 << 42) - 1)
        return (word >> 32) & 0x3F, word & 0xFFFFFFFF

    def bucket(self, index):
        sram = 2 * (index >> 8)
        low = self.buckets[sram].get(index & 0xFF)
        high = self.buckets[sram + 1].get(index & 0xFF)
        if low is None or high is None:
            raise KeyError("bucket %d read but never written" % index)
        return low | (high << 128)


def route_node_fields(word, level):
    if level < 11:
        return word & 0x7FFF, 3, (word >> 40) & 0xFFF
    return word & 0x7FFFFFFF, 4, (word >> 31) & 0xFFF


def roa_bucket_field(word, level):
    if level < 11:
        return (word >> 40) & 0x1FF
    return (word >> 31) & 0x1FF


def child_pointer(word, key_nibble):
    child = (word >> 15) & 0xFFFF
    if not (child >> key_nibble) & 1:
        return None
    base = (word >> 31) & 0x1FF
    return (base + popcount(child & ((1 << key_nibble) - 1))) & 0x1FF


# skew (level, offset) moves the child pointer taken at that level, to ask whether a table can
# tell a wrong child index from the right one
def walk(memory, root, address, skew=None):
    valid, pointer = root
    reached = []
    if not valid:
        return reached
    for level in range(LEVELS):
        word = memory.node(level, pointer)
        reached.append((level, word))
        if level == LEVELS - 1:
            break
        pointer = child_pointer(word, nibble(address, level))
        if pointer is None:
            break
        if skew is not None and skew[0] == level:
            pointer = (pointer + skew[1]) & 0x1FF
    return reached


# result_skew (level, offset) moves the result index that a match at that level gives
def route_lookup(memory, root, address, skew=None, result_skew=None):
    best = None
    for level, word in walk(memory, root, address, skew):
        bitmap, depth, base = route_node_fields(word, level)
        key_nibble = nibble(address, level)
        for j in range(depth, -1, -1):
            bit = (1 << j) - 1 + (key_nibble >> (4 - j))
            if (bitmap >> bit) & 1:
                best = (base + popcount(bitmap & ((1 << bit) - 1))) & 0xFFF
                if result_skew is not None and result_skew[0] == level:
                    best = (best + result_skew[1]) & 0xFFF
                break
    if best is None:
        return None
    if best >= RESULT_COUNT:
        raise ValueError("result index %d out of range" % best)
    return memory.result(best)


def entry_fields(bucket, entry):
    word = (bucket >> (49 * entry)) & ((1 << 49) - 1)
    return {
        "asn": word & 0xFFFFFFFF,
        "max_length": (word >> 32) & 0x3F,
        "length": (word >> 38) & 0x3F,
        "bits": (word >> 44) & 0xF,
        "valid": (word >> 48) & 1,
    }


# loose (pair, entry) drops the fourth low prefix bit from the compare of one entry position in one
# bucket pair, to ask whether a table can tell
def roa_state(memory, root, address, length, origin, skew=None, loose=None):
    chosen = None
    for level, word in walk(memory, root, address, skew):
        if 4 * level <= min(length, 44):
            chosen = (level, roa_bucket_field(word, level))
    if chosen is None:
        return NOT_FOUND
    level, index = chosen
    bucket = memory.bucket(index)
    key_nibble = nibble(address, level)
    covered = False
    for e in range(ENTRIES):
        f = entry_fields(bucket, e)
        if not f["valid"] or f["length"] > length:
            continue
        extra = f["length"] - 4 * level
        if extra > 0:
            if extra > 4:
                raise ValueError("entry prefix length %d below level %d" % (f["length"], level))
            ours, theirs = f["bits"] >> (4 - extra), key_nibble >> (4 - extra)
            if loose == (index >> 8, e) and extra == 4:
                ours, theirs = ours >> 1, theirs >> 1
            if ours != theirs:
                continue
        covered = True
        if f["asn"] != 0 and f["asn"] == origin and f["max_length"] >= length:
            return VALID
    return INVALID if covered else NOT_FOUND


def lookup_state(memory, family, address, route_roots=None, roa_roots=None, route_skew=None, roa_skew=None,
                 result_skew=None, loose=None):
    route_root = (route_roots or memory.roots)[2 * family]
    roa_root = (roa_roots or memory.roots)[2 * family + 1]
    result = route_lookup(memory, route_root, address, route_skew, result_skew)
    if result is None:
        return NOT_FOUND
    length, origin = result
    return roa_state(memory, roa_root, address, length, origin, roa_skew, loose)


# abstract tries

def route_trie(routes):
    nodes = {(0, 0): {"internal": {}, "children": set()}}
    for r in routes:
        home = min(r.length // 4, LEVELS - 1)
        for level in range(home + 1):
            path = r.address >> (48 - 4 * level)
            nodes.setdefault((level, path), {"internal": {}, "children": set()})
            if level > 0:
                nodes[(level - 1, path >> 4)]["children"].add(path & 0xF)
        j = r.length - 4 * home
        bit = (1 << j) - 1 + prefix_bits(r.address, 4 * home, j)
        nodes[(home, r.address >> (48 - 4 * home))]["internal"][bit] = r
    return nodes


def roa_home(length):
    return 0 if length == 0 else min((length - 1) // 4, LEVELS - 1)


def roa_trie(roas):
    nodes = {(0, 0): {"children": set(), "entries": []}}
    for a in roas:
        for level in range(roa_home(a.length) + 1):
            path = a.address >> (48 - 4 * level)
            nodes.setdefault((level, path), {"children": set(), "entries": []})
            if level > 0:
                nodes[(level - 1, path >> 4)]["children"].add(path & 0xF)
    for (level, path), node in nodes.items():
        depth = 4 * level
        node_address = path << (48 - depth) if depth else 0
        for a in roas:
            if a.length <= depth:
                if in_prefix(node_address, a.address, a.length):
                    node["entries"].append(a)
            elif a.length <= depth + 4 and in_prefix(a.address, node_address, depth):
                node["entries"].append(a)
    return nodes


def largest_bucket(roas):
    return max(len(n["entries"]) for n in roa_trie(roas).values())


# reachability and copy-on-write allocation

def reach(memory):
    nodes = [set() for _ in range(LEVELS)]
    result_rows = set()
    buckets = set()
    for k, (valid, pointer) in enumerate(memory.roots):
        if not valid:
            continue
        stack = [(0, pointer)]
        while stack:
            level, ptr = stack.pop()
            nodes[level].add(ptr >> 1)
            word = memory.node(level, ptr)
            if k % 2 == 0:
                bitmap, _, base = route_node_fields(word, level)
                for i in range(popcount(bitmap)):
                    result_rows.add((base + i) // 3)
            else:
                buckets.add(roa_bucket_field(word, level))
            if level < LEVELS - 1:
                child = (word >> 15) & 0xFFFF
                base = (word >> 31) & 0x1FF
                for i in range(popcount(child)):
                    stack.append((level + 1, base + i))
    return nodes, result_rows, buckets


class Batch:
    def __init__(self, system, rng, junk=False):
        self.system = system
        self.rng = rng
        self.junk = junk
        self.reached = [reach(m) for m in system.pipes]
        self.pending = {}
        self.claimed = set()
        self.roots = {}
        self.actions = []
        self.extra_entries = []

    def _junk(self, bits):
        return self.rng.getrandbits(bits) if self.junk else 0

    def _node_free(self, pipes, level, pointer):
        for p in pipes:
            if (pointer >> 1) in self.reached[p][0][level]:
                return False
            if ("node", p, level, pointer) in self.claimed:
                return False
        return True

    def _result_free(self, pipes, index):
        for p in pipes:
            if index // 3 in self.reached[p][1] or ("result", p, index) in self.claimed:
                return False
        return True

    def _bucket_free(self, pipes, index):
        for p in pipes:
            if index in self.reached[p][2] or ("bucket", p, index) in self.claimed:
                return False
        return True

    def _run(self, limit, count, free):
        start = self.rng.randrange(limit)
        for offset in range(limit):
            first = (start + offset) % limit
            if first + count > limit:
                continue
            if all(free(first + i) for i in range(count)):
                return first
        raise RuntimeError("no room for %d entries" % count)

    def alloc_nodes(self, pipes, level, count, first=None):
        if first is None:
            first = self._run(NODE_POINTERS, count, lambda i: self._node_free(pipes, level, i))
        elif not all(self._node_free(pipes, level, first + i) for i in range(count)):
            raise RuntimeError("level %d pointer %d is taken" % (level, first))
        for i in range(count):
            for p in pipes:
                self.claimed.add(("node", p, level, first + i))
        return first

    def alloc_results(self, pipes, count):
        first = self._run(RESULT_COUNT, count, lambda i: self._result_free(pipes, i))
        for i in range(count):
            for p in pipes:
                self.claimed.add(("result", p, first + i))
        return first

    def alloc_bucket(self, pipes, within=None):
        if within is None:
            index = self._run(BUCKET_COUNT, 1, lambda i: self._bucket_free(pipes, i))
        else:
            free = [i for i in within if self._bucket_free(pipes, i)]
            if not free:
                raise RuntimeError("no free bucket in %s" % within)
            index = self.rng.choice(free)
        for p in pipes:
            self.claimed.add(("bucket", p, index))
        return index

    def _merge(self, pipes, target, row, shift, width, value):
        field = ((1 << width) - 1) << shift
        for p in pipes:
            old = self.pending.get((p, target, row), 0)
            self.pending[(p, target, row)] = (old & ~field) | ((value << shift) & field)

    def write_node(self, pipes, level, pointer, word):
        self._merge(pipes, level, pointer >> 1, 64 * (pointer & 1), 64, word)

    def write_result(self, pipes, index, length, origin):
        q, r = divmod(index, 3)
        self._merge(pipes, TARGET_RESULT + (q >> 8), q & 0xFF, 42 * r, 42, (length << 32) | origin)

    def write_bucket(self, pipes, index, value):
        sram = TARGET_BUCKET + 2 * (index >> 8)
        self._merge(pipes, sram, index & 0xFF, 0, 128, value & MASK128)
        self._merge(pipes, sram + 1, index & 0xFF, 0, 128, value >> 128)

    def _node_word(self, level, internal, child, child_base, result_field, route):
        if level < LEVELS - 1:
            word = internal & 0x7FFF
            word |= child << 15
            word |= (child_base & 0x1FF) << 31
            word |= (result_field & 0xFFF) << 40
            word |= popcount(child & 0xF) << 52
            word |= popcount(child & 0xFF) << 55
            word |= popcount(child & 0xFFF) << 59
            return word
        width = 12 if route else 9
        return (internal & 0x7FFFFFFF) | ((result_field & ((1 << width) - 1)) << 31)

    def _layout(self, nodes, pipes, root=None):
        pointers = {(0, 0): self.alloc_nodes(pipes, 0, 1, root)}
        for level in range(LEVELS):
            for key in sorted(k for k in nodes if k[0] == level):
                children = sorted(nodes[key]["children"])
                if children:
                    base = self.alloc_nodes(pipes, level + 1, len(children))
                    for i, n in enumerate(children):
                        pointers[(level + 1, (key[1] << 4) | n)] = base + i
        return pointers

    def build_routes(self, routes, pipes, root=None):
        nodes = route_trie(routes)
        pointers = self._layout(nodes, pipes, root)
        for (level, path), node in nodes.items():
            internal = 0
            for bit in node["internal"]:
                internal |= 1 << bit
            child = 0
            for n in node["children"]:
                child |= 1 << n
            child_base = pointers[(level + 1, (path << 4) | min(node["children"]))] if child else self._junk(9)
            if internal:
                base = self.alloc_results(pipes, popcount(internal))
                for rank, bit in enumerate(sorted(node["internal"])):
                    r = node["internal"][bit]
                    self.write_result(pipes, base + rank, r.length, r.origin)
            else:
                base = self._junk(12) % RESULT_COUNT
            word = self._node_word(level, internal, child, child_base, base, True)
            self.write_node(pipes, level, pointers[(level, path)], word)
        return pointers[(0, 0)]

    def _entry(self, roa, level):
        extra = roa.length - 4 * level
        bits = self._junk(4)
        if extra > 0:
            keep = prefix_bits(roa.address, 4 * level, extra) << (4 - extra)
            bits = keep | (bits & ((1 << (4 - extra)) - 1))
        word = roa.asn & 0xFFFFFFFF
        word |= stored_max_length(roa.max_length) << 32
        word |= roa.length << 38
        word |= bits << 44
        word |= 1 << 48
        return word

    # placement maps a node (level, path) to the bucket indices it may take and its roas in slot
    # order, None for an empty slot
    def build_roas(self, roas, pipes, placement=None, root=None):
        placement = placement or {}
        nodes = roa_trie(roas)
        pointers = self._layout(nodes, pipes, root)
        shared = {}
        for (level, path), node in nodes.items():
            entries = node["entries"]
            if len(entries) > ENTRIES:
                raise ValueError("bucket of %d entries" % len(entries))
            below = any(a.length > 4 * level for a in entries)
            placed = placement.get((level, path))
            depth_key = (level, path) if placed else (tuple(sorted(entries)), level if below else -1)
            if depth_key not in shared:
                if placed:
                    within, order = placed
                    if len(order) != ENTRIES or sorted(a for a in order if a) != sorted(entries):
                        raise ValueError("placement of node (%d, %x) does not hold its entries" % (level, path))
                    index = self.alloc_bucket(pipes, within)
                    value = 0
                    for slot, roa in enumerate(order):
                        value |= (self._entry(roa, level) if roa else self._junk(48)) << (49 * slot)
                else:
                    index = self.alloc_bucket(pipes)
                    slots = list(range(ENTRIES))
                    self.rng.shuffle(slots)
                    value = 0
                    for e in range(ENTRIES):
                        value |= self._junk(48) << (49 * e)
                    for slot, roa in zip(slots, entries):
                        value &= ~(((1 << 49) - 1) << (49 * slot))
                        value |= self._entry(roa, level) << (49 * slot)
                self.write_bucket(pipes, index, value)
                shared[depth_key] = index
            child = 0
            for n in node["children"]:
                child |= 1 << n
            child_base = pointers[(level + 1, (path << 4) | min(node["children"]))] if child else self._junk(9)
            word = self._node_word(level, self._junk(15 if level < 11 else 31), child, child_base, shared[depth_key], False)
            self.write_node(pipes, level, pointers[(level, path)], word)
        return pointers[(0, 0)]

    def stage_root(self, k, pointer, valid, pipe_mask):
        self.roots[k] = (pointer, valid, pipe_mask)

    def action(self, pipe_mask, peer, state, value):
        self.actions.append((pipe_mask, peer * 4 + state, value & 0xFFFFFFFF))

    def entries(self):
        grouped = {}
        for (p, target, row), value in self.pending.items():
            grouped.setdefault((target, row, value), 0)
            grouped[(target, row, value)] |= 1 << p
        rows = [(mask, target, row, value) for (target, row, value), mask in grouped.items()]
        self.rng.shuffle(rows)
        rows += [(mask, TARGET_ACTION, row, value) for mask, row, value in self.actions]
        rows += self.extra_entries
        return rows

    def action_counts(self):
        counts = [0] * PIPES
        for mask, target, row, value in self.entries():
            if target == TARGET_ACTION:
                for p in range(PIPES):
                    if mask >> p & 1:
                        counts[p] += 1
        return counts


class System:
    def __init__(self):
        self.pipes = [PipeMemory() for _ in range(PIPES)]
        self.tables = [[([], []) for _ in range(4)] for _ in range(PIPES)]

    def snapshot(self):
        return copy.deepcopy(self.pipes)

    def apply(self, batch, logical=None):
        for mask, target, row, value in batch.entries():
            for p in range(PIPES):
                if mask >> p & 1:
                    self.pipes[p].write(target, row, value)
        for k, (pointer, valid, mask) in batch.roots.items():
            for p in range(PIPES):
                if mask >> p & 1:
                    self.pipes[p].roots[k] = (bool(valid), pointer)
                    if logical is not None and k in logical:
                        self.tables[p][k] = logical[k]
                    elif not valid:
                        self.tables[p][k] = ([], [])

    def core_reset(self):
        for p in range(PIPES):
            self.pipes[p].roots = [(False, 0)] * 4
            self.pipes[p].actions = [0] * 256
            self.tables[p] = [([], []) for _ in range(4)]

    def check_ideal(self, keys):
        for p in range(PIPES):
            for key in keys:
                _, _, family, address = unpack_key(key)
                routes = self.tables[p][2 * family][0]
                roas = self.tables[p][2 * family + 1][1]
                want = ideal_state(routes, roas, family, address)
                got = lookup_state(self.pipes[p], family, address)
                if want != got:
                    raise AssertionError("pipe %d key %018x: encoded lookup %d, ideal %d" % (p, key, got, want))
