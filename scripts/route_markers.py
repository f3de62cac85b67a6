#!/usr/bin/env python3
"""Counts the detailed router's violations by position along the length, and by layer and type."""

import re
import sys
from collections import Counter

bin_width = 40.0

# bottom of the 256x64 SRAMs in the macro row
macro_row_bottom = 69.24

if len(sys.argv) != 2:
    sys.exit("usage: route_markers.py 5_route_drc.rpt")

kinds = Counter()
layers = Counter()
bands = Counter()
bins = Counter()
kind = None
count = 0
with open(sys.argv[1]) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
        if not match:
            continue
        if kind is None:
            sys.exit(f"route_markers: a bounding box without a violation type: {line.strip()}")
        x = (float(match.group(1)) + float(match.group(3))) / 2
        y = (float(match.group(2)) + float(match.group(4))) / 2
        count += 1
        kinds[kind] += 1
        layers[match.group(5)] += 1
        bands["macro row" if y >= macro_row_bottom else "logic band"] += 1
        bins[int(x // bin_width)] += 1
        kind = None

if count == 0:
    sys.exit("route_markers: no violation read")

print(f"violations: {count}")
print("by x (um)")
for index in sorted(bins):
    print(f"  {index * bin_width:5.0f} to {(index + 1) * bin_width:5.0f}  {bins[index]:7d}")
print("by band")
for band, number in bands.most_common():
    print(f"  {band:12s} {number:7d}")
print("by layer")
for layer, number in sorted(layers.items()):
    print(f"  {layer:6s} {number:7d}")
print("by type")
for name, number in kinds.most_common():
    print(f"  {name:32s} {number:7d}")
