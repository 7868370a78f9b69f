#!/usr/bin/env python3
import collections
import csv
import math
import sys

if len(sys.argv) != 3:
    sys.exit("usage: grid_currents.py NET.current.csv NET")

# currents of the top grid by layer and via level, from the sign-off drop check's current file, whose rows
# are the branches of the grid with the current in amperes
PITCH = 50.0
ORIGIN = {"VDD": 25.0, "VSS": 50.0}
net = sys.argv[2]
if net not in ORIGIN:
    sys.exit("grid_currents: no bump grid for %s" % net)

vias = collections.defaultdict(list)
wires = collections.defaultdict(float)
source_nodes = collections.defaultdict(float)
rows = 0
with open(sys.argv[1]) as file:
    reader = csv.reader(file)
    header = next(reader)
    if len(header) != 7 or header[6] != "Current":
        sys.exit("grid_currents: %s is not a current file" % sys.argv[1])
    for row in reader:
        layer0, x0, y0, layer1, x1, y1, amps = row
        x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), abs(float(amps))
        rows += 1
        if layer0 != layer1:
            pair = tuple(sorted((layer0, layer1), key=lambda name: int(name[1:]) if name[1:].isdigit() else 99))
            vias[pair].append(amps)
        else:
            wires[layer0] = max(wires[layer0], amps)
if not rows:
    sys.exit("grid_currents: %s has no rows" % sys.argv[1])

print("%s: %d branches" % (net, rows))
print("%-8s %8s %10s %10s" % ("via", "arrays", "mean mA", "max mA"))
for pair in sorted(vias, key=lambda pair: int(pair[0][1:]) if pair[0][1:].isdigit() else 99):
    values = vias[pair]
    print("%-8s %8d %10.3f %10.3f" % ("-".join(pair), len(values), 1000 * sum(values) / len(values), 1000 * max(values)))
print("%-8s %10s" % ("layer", "max mA"))
for layer in sorted(wires, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99):
    print("%-8s %10.3f" % (layer, 1000 * wires[layer]))
