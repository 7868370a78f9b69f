#!/usr/bin/env python3
import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: bump_sources.py ROUTED.def [CONFIG.toml ...]")

# bump grid
# each rail's bumps lie on a 50 um square grid, VDD from (25, 25) and VSS from (50, 50), and each is
# taken as a 16 um pad fed wherever one of the rail's M9 straps crosses it
PITCH = 50.0
PAD = 16.0
ORIGIN = {"VDD": 25.0, "VSS": 50.0}
LAYER = "M9"

text = open(sys.argv[1]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

straps = {net: [] for net in ORIGIN}
net = None
for line in special.splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
    stripe = re.search(LAYER + r" (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
    if stripe and net in straps:
        width, x0, y0, x1, y1 = stripe.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        straps[net].append((float(width) / units, float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))


# a strap that ends under a pad is fed at its end, so the bumps along the die's edges count too
def clamp(value, end0, end1):
    return min(max(value, min(end0, end1)), max(end0, end1))


lines = {}
for net, origin in ORIGIN.items():
    if not straps[net]:
        sys.exit("bump_sources: no %s straps on %s" % (LAYER, net))
    points = []
    y = origin
    while y <= die[3]:
        x = origin
        while x <= die[2]:
            # one point per strap under the pad, the nearest where a strap is split into pieces
            nearest = {}
            for width, x0, y0, x1, y1 in straps[net]:
                if x0 == x1 and abs(x0 - x) <= PAD / 2:
                    point = (x0, clamp(y, y0, y1))
                    key = ("x", x0)
                elif y0 == y1 and abs(y0 - y) <= PAD / 2:
                    point = (clamp(x, x0, x1), y0)
                    key = ("y", y0)
                else:
                    continue
                off = abs(point[1] - y) if key[0] == "x" else abs(point[0] - x)
                if off <= PAD / 2 and (key not in nearest or off < nearest[key][0]):
                    nearest[key] = (off, point)
            points.extend(point for off, point in sorted(nearest.values(), key=lambda item: item[1]))
            x += PITCH
        y += PITCH
    lines[net] = "sources.%s = [%s]" % (net, ", ".join('["%s", %.3f, %.3f]' % (LAYER, px, py) for px, py in points))
    print("%s: %d points" % (net, len(points)), file=sys.stderr)

# configurations
# each named configuration has its sources lines replaced, and with none they are printed
for config in sys.argv[2:]:
    text = open(config).read().splitlines()
    found = set()
    for index, line in enumerate(text):
        for net in lines:
            if line.startswith("sources.%s = " % net):
                text[index] = lines[net]
                found.add(net)
    if found != set(lines):
        sys.exit("bump_sources: %s has no sources line for %s" % (config, " ".join(sorted(set(lines) - found))))
    open(config, "w").write("\n".join(text) + "\n")
if len(sys.argv) == 2:
    for net in lines:
        print(lines[net])
