from sav_model import Roa, Route, canonical, ipv4, ipv6, largest_bucket, pack_key, prefix_mask

V4 = 0
V6 = 1


def route6(text, length, origin):
    return Route(V6, canonical(ipv6(text), length), length, origin)


def roa6(text, length, max_length, asn):
    return Roa(V6, canonical(ipv6(text), length), length, max_length, asn)


def route4(text, length, origin):
    return Route(V4, canonical(ipv4(text), length), length, origin)


def roa4(text, length, max_length, asn):
    return Roa(V4, canonical(ipv4(text), length), length, max_length, asn)


def directed():
    v6_routes = [
        route6("2001:db8:1234::", 48, 64500),
        route6("2001:db8:5678::", 48, 64501),
        route6("2001:db8:9abc::", 48, 64503),
        route6("2001:db9:1::", 48, 64510),
        route6("2a00:1450::", 32, 15169),
        route6("2a00:1450:4001::", 48, 15169),
        route6("2001:db8:4000::", 36, 64500),
        route6("2001:db8:ff00::", 40, 64500),
        route6("2c0f:f000:1::", 48, 37100),
        route6("2001:db8:aaa0::", 44, 64504),
        route6("2001:db8:aaa8::", 45, 64505),
        route6("2001:db8:aaa6::", 47, 64504),
    ]
    v6_roas = [
        roa6("2001:db8::", 32, 48, 64500),
        roa6("2001:db8:5678::", 48, 48, 64502),
        roa6("2001:db8:9abc::", 48, 48, 64503),
        roa6("2a00:1450::", 32, 64, 15169),
        roa6("2001:db8:ff00::", 40, 40, 64599),
        roa6("2c0f:f000::", 32, 40, 37100),
        roa6("2001:db8:aaa0::", 44, 46, 64504),
    ]
    v4_routes = [
        route4("10.1.16.0", 22, 64520),
        route4("10.1.32.0", 22, 64522),
        route4("10.1.0.0", 16, 64521),
        route4("192.0.2.0", 24, 0),
        route4("198.51.100.0", 24, 0),
        route4("203.0.113.0", 24, 64540),
        route4("100.64.0.0", 10, 64550),
        route4("100.64.5.7", 32, 64550),
    ]
    v4_roas = [
        roa4("10.1.16.0", 22, 22, 64520),
        roa4("10.1.0.0", 16, 24, 64521),
        roa4("192.0.2.0", 24, 24, 0),
        roa4("198.51.100.0", 24, 24, 64530),
        roa4("100.64.0.0", 10, 32, 64550),
    ]
    return (v6_routes, v6_roas), (v4_routes, v4_roas)


def edges(family, address, length):
    span = 48 - length if family == V6 else 32 - length
    low = canonical(address, length)
    high = low | (((1 << span) - 1) << (48 - length - span)) if span else low
    return [low, high]


def directed_addresses():
    out = []
    (v6_routes, v6_roas), (v4_routes, v4_roas) = directed()
    for r in v6_routes + v4_routes:
        for a in edges(r.family, r.address, r.length):
            out.append((r.family, a))
    for text in ["2001:db8:1234::", "2001:db8:5678::", "2001:db8:9abc::", "2001:db9:1::",
                 "2a00:1450:4001::", "2c0f:f000:1::", "2001:db8:aaa9::", "2001:db8:aaa7::",
                 "3fff::", "2001:db7:ffff::", "2001:db8:1235::", "2a00:1451::", "::"]:
        out.append((V6, ipv6(text)))
    for text in ["10.1.17.9", "10.1.33.1", "10.1.200.1", "192.0.2.77", "198.51.100.1",
                 "203.0.113.9", "100.64.5.7", "100.64.5.6", "8.8.8.8", "10.2.0.1", "0.0.0.0",
                 "255.255.255.255"]:
        out.append((V4, ipv4(text)))
    return out


def family():
    only_v4 = ([route4("38.0.0.0", 8, 174), route4("38.16.0.0", 12, 3356)],
               [roa4("38.0.0.0", 8, 24, 174)])
    v6 = ([route6("2600:1000::", 24, 3356), route6("2600::", 12, 174), route6("2001:db8::", 32, 1)],
          [roa6("2600::", 12, 24, 3356), roa6("2001:db8::", 32, 48, 1)])
    new_v4 = ([route4("38.0.0.0", 8, 3356), route4("38.16.0.0", 12, 3356)], [])
    return only_v4, v6, new_v4


def family_addresses():
    out = []
    for text in ["38.0.0.1", "38.16.0.1", "38.255.255.255", "38.17.4.4", "39.0.0.1"]:
        out.append((V4, ipv4(text)))
    for text in ["2600:1000::", "2600:10ff:ffff", "2600::", "2600:e000::", "2600:1000:1", "2001:db8:1::",
                 "2610::", "2601::", "2600:1100::"]:
        out.append((V6, ipv6(text)))
    out.append((V6, ipv4("38.0.0.1")))
    out.append((V4, ipv6("2600:1000::")))
    return out


ANCHORS = {
    V6: [("2001:db8::", 32), ("2a00:1450::", 32), ("2600::", 16), ("2c0f:f000::", 24), ("3fff:ff00::", 24)],
    V4: [("10.0.0.0", 8), ("192.0.2.0", 24), ("38.0.0.0", 8), ("100.64.0.0", 10), ("203.0.113.0", 24)],
}

ORIGINS = [64500, 64501, 64502, 174, 3356, 0]


def parse(family, text):
    return ipv6(text) if family == V6 else ipv4(text)


def random_prefix(rng, family, anchors):
    top = 48 if family == V6 else 32
    text, base_length = rng.choice(anchors)
    base = parse(family, text)
    roll = rng.random()
    if roll < 0.03:
        length = 0
    elif roll < 0.12:
        length = rng.randint(0, base_length)
    elif family == V6 and roll < 0.45:
        length = rng.randint(44, 48)
    else:
        length = rng.randint(base_length, top)
    address = base | (rng.getrandbits(48) & ~prefix_mask(base_length))
    if family == V4:
        address &= ~0xFFFF
    return canonical(address, length), length


def random_family(rng, family, routes_count, roas_count, base=None):
    anchors = rng.sample(ANCHORS[family], 3)
    routes = {}
    if base is not None:
        keep = [r for r in base[0] if rng.random() < 0.6]
        for r in keep:
            routes[(r.address, r.length)] = r
    while len(routes) < routes_count:
        address, length = random_prefix(rng, family, anchors)
        routes.setdefault((address, length), Route(family, address, length, rng.choice(ORIGINS)))
    route_list = sorted(routes.values())
    roas = []
    if base is not None:
        roas = [a for a in base[1] if rng.random() < 0.6]
    attempts = 0
    while len(roas) < roas_count and attempts < 400:
        attempts += 1
        roll = rng.random()
        if roll < 0.7 and route_list:
            r = rng.choice(route_list)
            length = rng.randint(max(0, r.length - 12), r.length) if rng.random() < 0.5 else r.length
            address = canonical(r.address, length)
            asn = r.origin if rng.random() < 0.6 else rng.choice(ORIGINS)
        else:
            address, length = random_prefix(rng, family, anchors)
            asn = rng.choice(ORIGINS)
        if family == V6:
            max_length = rng.choice([length, min(48, length + rng.randint(0, 8)), 48, 56, 64, 128])
        else:
            max_length = rng.choice([length, min(32, length + rng.randint(0, 8)), 32])
        max_length = max(max_length, length)
        roa = Roa(family, address, length, max_length, asn)
        if roa in roas:
            continue
        if largest_bucket(roas + [roa]) > 5:
            continue
        roas.append(roa)
    return route_list, sorted(roas)


def random_set(rng, base=None, small=False):
    routes_count = 8 if small else 12
    roas_count = 7 if small else 10
    out = []
    for family in (V4, V6):
        out.append(random_family(rng, family, routes_count, roas_count, base[family] if base else None))
    return tuple(out)


def random_keys(rng, sets, peers, count):
    keys = []
    prefixes = []
    for s in sets:
        for family in (V4, V6):
            for r in s[family][0]:
                prefixes.append((family, r.address, r.length))
            for a in s[family][1]:
                prefixes.append((family, a.address, a.length))
    while len(keys) < count:
        roll = rng.random()
        family, address, length = rng.choice(prefixes)
        if roll < 0.6:
            address = address | (rng.getrandbits(48) & ~prefix_mask(length))
        elif roll < 0.75:
            address = rng.choice(edges(family, address, length))
        elif roll < 0.9 and length > 0:
            address = address ^ (1 << (48 - length))
        else:
            family = rng.randint(0, 1)
            address = rng.getrandbits(48)
        if family == V4:
            address &= ~0xFFFF
        keys.append(pack_key(0, rng.choice(peers), family, address & ((1 << 48) - 1)))
    return keys


# child decode tables

# the path goes on through a nibble with its top bit set, and that child holds no route or roa of
# its own, so that no entry of one level covers the dense node below it
CHAIN = [8 + (5 * k) % 8 for k in range(12)]

# each child keeps its route and roa under the 3-bit tail TAIL[n] of the next nibble, so a walk
# that takes a sibling misses the key. Siblings share a tail only when 5, 7 or 9 apart.
TAIL = [0, 1, 2, 3, 4, 0, 1, 2, 5, 6, 7, 4, 3, 5, 6, 7]


def siblings(rank, count):
    return [o for o in (-1, 1) if 0 <= rank + o < count]


def matched(bits, n):
    for j in range(3, -1, -1):
        bit = (1 << j) - 1 + (n >> (4 - j))
        if bit in bits:
            return bit
    return None


def nibble_address(nibbles):
    address = 0
    for i, n in enumerate(nibbles):
        address |= n << (44 - 4 * i)
    return address


def top_length(family):
    return 48 if family == V6 else 32


def dense_origin(family, level, n):
    return 4200000000 + 10000 * family + 100 * level + n


def dense(rng, family, first, last):
    routes, roas, keys = [], [], []
    path = CHAIN[:first]
    for level in range(first, last + 1):
        length = 4 * level + 7
        chained = CHAIN[level] if level < last else None
        if length <= top_length(family):
            for n in range(16):
                if n == chained:
                    continue
                origin = dense_origin(family, level, n)
                address = nibble_address(path + [n, TAIL[n] << 1])
                routes.append(Route(family, address, length, origin))
                roas.append(Roa(family, address, length, length, origin))
        else:
            # an ipv4 /32 child can hold no roa, so its route origins alternate instead
            even, odd = dense_origin(family, level, 0), dense_origin(family, level, 1)
            for half in (0, 8):
                roas.append(Roa(family, nibble_address(path + [half]), 4 * level + 1, 32, even))
            for n in range(16):
                routes.append(Route(family, nibble_address(path + [n]), 4 * level + 4, odd if n % 2 else even))
        for n in range(16):
            if n == chained:
                below = [t for t in range(16) if t != CHAIN[level + 1] or level + 1 == last]
                tails = [[n, t, (TAIL[t] << 1) | r] for t in rng.sample(below, len(below)) for r in (0, 1)]
            else:
                tails = [[n, (TAIL[n] << 1) | r, t] for r in rng.sample((0, 1), 2) for t in rng.sample(range(16), 16)]
            keys.append((family, level, n, "dense", path, tails, siblings(n, 16)))
        path = path + [CHAIN[level]]
    return (sorted(routes), sorted(roas)), keys


# two chains of every-other children below a root of one parity, with origins alternating by
# rank under a single /0 roa, so a child off by one flips valid and invalid
def sparse(rng, family, root_parity):
    routes, keys = [], []
    valid, invalid = 4210000000 + family, 4210000100 + family
    last = 10 if family == V6 else 7
    nodes = [([], root_parity)]
    for level in range(last + 1):
        following = []
        for path, parity in nodes:
            children = list(range(parity, 16, 2))
            for rank, n in enumerate(children):
                routes.append(Route(family, nibble_address(path + [n]), 4 * level + 4, invalid if rank % 2 else valid))
            if level == 0:
                chosen = [(children[3], 0), (children[5], 1)]
            else:
                chosen = [(children[(level + 2 * parity) % 8], parity)]
            for n in range(16):
                below = [p for c, p in chosen if c == n] if level < last else []
                tails = [t for t in range(16) if not below or t % 2 != below[0]]
                kind = "sparse" if n % 2 == parity else "absent"
                offsets = siblings(n // 2, 8) if kind == "sparse" else []
                keys.append((family, level, n, kind, path, [[n, t] for t in rng.sample(tails, len(tails))], offsets))
            following += [(path + [c], p) for c, p in chosen]
        nodes = following
    roas = [Roa(family, 0, 0, 48, valid)]
    return (sorted(routes), roas), keys


def decode_address(rng, family, nibbles):
    nibbles = nibbles[:12]
    address = nibble_address(nibbles) | (rng.getrandbits(48) & ((1 << (48 - 4 * len(nibbles))) - 1))
    return address & ~0xFFFF if family == V4 else address


# internal bitmaps for the result index, each on a chain of its own below the root. Keys that stop
# at a node match every set bit of it in turn while other bits are set below and above, and the
# origins alternate by result rank under one /0 roa.
INTERNAL = [
    [0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 14],
    [0, 1, 2, 3, 4, 5, 6, 7, 9, 11, 13],
    [0, 1, 2, 8, 14],
    [0, 8, 11],
]


def internal(rng, family):
    routes, keys = [], []
    valid, invalid = 4220000000 + family, 4220000100 + family
    last = 10 if family == V6 else 7
    onward = [3, 6, 9, 12]
    nodes = [([], 0)]
    for level in range(last + 1):
        following = []
        for path, pattern in nodes:
            bits = INTERNAL[pattern]
            for rank, bit in enumerate(bits):
                j = (bit + 1).bit_length() - 1
                v = bit + 1 - (1 << j)
                address = nibble_address(path) | (v << (48 - 4 * level - j)) if j else nibble_address(path)
                routes.append(Route(family, address, 4 * level + j, invalid if rank % 2 else valid))
            chosen = [(onward[p], p) for p in range(len(INTERNAL))] if level == 0 else [(onward[pattern], pattern)]
            for n in range(16):
                if level < last and n in [c for c, _ in chosen]:
                    continue
                rank = bits.index(matched(bits, n))
                tails = [[n, t] for t in rng.sample(range(16), 4)]
                keys.append((family, level, n, "internal", path, tails, siblings(rank, len(bits))))
            if level < last:
                following += [(path + [c], p) for c, p in chosen]
        nodes = following
    return (sorted(routes), [Roa(family, 0, 0, 48, valid)]), keys


# /48 roas in level-11 buckets of both pairs. Every key differs from a roa only in its last address
# bit, so the fourth prefix bit below the node's depth alone decides whether that entry covers. A
# bucket holds five such roas, or four and a /44 of another origin in its first or last slot, so
# that each slot of each pair turns not-found or invalid into valid when that bit is ignored.
DEEP_ORIGIN = 4230000000
DEEP_OTHER = 4230000001


def deep_buckets():
    routes, roas, placement, addresses = [], [], {}, []
    base = ipv6("2001:db8:4800::")
    node = 0
    for pair in (0, 1):
        for wide in (None, 0, 4):
            node += 1
            depth = base | (node << 4)
            order = [None] * 5
            if wide is not None:
                order[wide] = Roa(V6, depth, 44, 48, DEEP_OTHER)
            free = [slot for slot in range(5) if order[slot] is None]
            for rank, slot in enumerate(free):
                address = depth | (2 * ((3 * rank + node) % 8)) | ((rank + node) & 1)
                order[slot] = Roa(V6, address, 48, 48, DEEP_ORIGIN)
                for a in (address, address ^ 1):
                    routes.append(Route(V6, a, 48, DEEP_ORIGIN))
                    addresses.append((V6, a))
            roas += [a for a in order if a]
            placement[(11, depth >> 4)] = (range(256 * pair, 256 * pair + 256), order)
    return (sorted(routes), sorted(roas)), placement, addresses
