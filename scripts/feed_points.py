#!/usr/bin/env python3
"""Writes the sign-off feed points of VDD and VSS: where the chip's TopMetal2 straps cross the block's TopMetal1 straps."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=200.0, help="pitch of the chip's TopMetal2 straps of each net, um")
parser.add_argument("--layer", default="TopMetal1")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit(f"feed_points: no UNITS in {arguments.def_file}")
units = float(units[1])
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
if not special:
    sys.exit(f"feed_points: no SPECIALNETS in {arguments.def_file}")

straps = {}
for net_text in special[0].split("\n    - ")[1:]:
    net = net_text.split()[0]
    for x1, y1, x2, y2 in re.findall(rf"{arguments.layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net_text):
        if x1 != x2:
            continue
        straps.setdefault(net, []).append((int(x1) / units, int(y1) / units, int(y2) / units))

lines = [f"# Written by scripts/feed_points.py from {arguments.def_file}, {arguments.pitch:g} um feed pitch.", "[power]"]
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"feed_points: no {arguments.layer} straps of {net}")
    points = []
    for x, bottom, top in sorted(straps[net]):
        y = bottom + arguments.pitch / 2
        while y < top:
            points.append(f'["{arguments.layer}", {x:.3f}, {y:.3f}]')
            y += arguments.pitch
    lines.append(f"sources.{net} = [{', '.join(points)}]")
    print(f"feed_points: {net}: {len(straps[net])} straps, {len(points)} points")
open(arguments.out, "w").write("\n".join(lines) + "\n")
