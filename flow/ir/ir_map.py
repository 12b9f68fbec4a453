#!/usr/bin/env python3
import csv
import re
import struct
import sys
import zlib

import numpy

ir_dir, png_path = sys.argv[1:3]
settings = open("flow/settings/ir.tcl").read()
supply = float(re.search(r"set supply_voltage (\S+)", settings).group(1))
limit_pct = float(re.search(r"set ir_limit_pct (\S+)", settings).group(1))

# pixels of 0.5 um, each the largest drop among the cell supply pins in it
step = 0.5


def load(net, volts):
    points = []
    with open(f"{ir_dir}/worst_{net}.csv") as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            points.append((float(row[3]), float(row[4]), abs(float(row[5]) - volts)))
    pads = []
    with open(f"{ir_dir}/worst_sources_{net}.txt") as sources:
        for line in sources:
            x, y, size, _ = (float(value) for value in line.split(","))
            pads.append((x, y, size))
    return numpy.array(points), pads


rails = [load("VDD", supply), load("VSS", 0.0)]
width = max(points[:, 0].max() for points, _ in rails)
height = max(points[:, 1].max() for points, _ in rails)
columns = int(width / step) + 3
rows = int(height / step) + 3
gap = 6


# blue at no drop, green, yellow, red at the limit and above
def colour(share):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


image = numpy.full((2 * rows + gap, columns, 3), 255, dtype=numpy.uint8)
for index, (points, pads) in enumerate(rails):
    worst = numpy.full((rows, columns), -1.0)
    xs = (points[:, 0] / step).astype(int)
    ys = (points[:, 1] / step).astype(int)
    numpy.maximum.at(worst, (ys, xs), points[:, 2] / supply * 100.0)
    # grey where no pin lies (macros, the die margin), white outlines for the feeding pads
    panel = numpy.full((rows, columns, 3), 150, dtype=numpy.uint8)
    for y, x in zip(*numpy.nonzero(worst >= 0)):
        panel[y, x] = colour(worst[y, x] / limit_pct)
    for x, y, size in pads:
        left, right = int((x - size / 2) / step), int((x + size / 2) / step)
        bottom, top = int((y - size / 2) / step), int((y + size / 2) / step)
        for column in range(max(left, 0), min(right, columns - 1) + 1):
            panel[bottom, column] = panel[top, column] = 255
        for row in range(bottom, top + 1):
            for column in (left, right):
                if 0 <= column < columns:
                    panel[row, column] = 255
    offset = index * (rows + gap)
    image[offset:offset + rows] = panel[::-1]

raw = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
