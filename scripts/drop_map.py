#!/usr/bin/env python3
import sys, zlib, struct
import numpy as np
# drop map of one rail from sign-off's voltage file: the worst drop of the cells in each 1 um bin,
# on a fixed scale from 0 to 60 mV (blue to red); bins without cells stay dark grey
voltage_file, rail, supply, image_file = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
width, height, scale_mv = 410, 1002, 60.0
data = np.genfromtxt(voltage_file, delimiter=',', skip_header=1, usecols=(3, 4, 5))
drop = (supply - data[:, 2]) if rail == 'VDD' else data[:, 2]
grid = np.full((height, width), -1.0)
x = np.clip(data[:, 0].astype(int), 0, width - 1)
y = np.clip(data[:, 1].astype(int), 0, height - 1)
np.maximum.at(grid, (y, x), drop * 1000)
def rgb_of(millivolts):
    t = np.clip(np.asarray(millivolts) / scale_mv, 0, 1)
    channels = [np.clip(1.5 - np.abs(4 * t - k), 0, 1) for k in (3, 2, 1)]
    return (np.stack(channels, axis=-1) * 255).astype(np.uint8)
rgb = rgb_of(grid)
rgb[grid < 0] = (40, 40, 40)
# the partitions draw their current at the middle of their M5 pins: that row is drawn with their drop
for line in open(voltage_file):
    fields = line.split(',')
    if fields[0].startswith('u_pipe'):
        row = int(float(fields[4]))
        value = (supply - float(fields[5])) if rail == 'VDD' else float(fields[5])
        rgb[row - 1:row + 2, 13:397] = rgb_of(value * 1000)
rgb = rgb[::-1]
raw = b''.join(b'\x00' + row.tobytes() for row in rgb)
def chunk(kind, body):
    return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)
png = b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0))
png += chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b'')
open(image_file, 'wb').write(png)
print(image_file, 'worst %.1f mV' % grid.max())
