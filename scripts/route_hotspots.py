#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

# partition outlines of the top's floorplan, in um
PARTITIONS = {
    "u_sector0": (209.76, 1198.26, 1629.60, 2328.48),
    "u_sector1": (1689.60, 1198.26, 3109.44, 2328.48),
    "u_sector2": (209.76, 8.40, 1629.60, 1138.62),
    "u_sector3": (1689.60, 8.40, 3109.44, 1138.62),
}

# where the strips and the channel meet the partitions' corners
WINDOWS = {
    "u_sector0 north-west corner": (170, 2300, 250, 2370),
    "west mouth of the channel": (170, 1120, 250, 1220),
    "u_sector1 north-east corner": (3090, 2300, 3170, 2370),
    "east mouth of the channel": (3070, 1120, 3170, 1220),
    "north edge, readout pins": (2550, 2450, 2650, 2589),
}

MARKER = re.compile(r"violation type: (.*?)\n\tsrcs: (.*?)\n(?:\tcomment: .*?\n)?"
                    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def fail(text):
    print(f"route_hotspots: {text}", file=sys.stderr)
    sys.exit(1)


def inside_partition(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in PARTITIONS.values())


def markers(path, pitch):
    text = open(path).read()
    found = MARKER.findall(text)
    if text.count("violation type:") != len(found):
        fail(f"{path}: {text.count('violation type:') - len(found)} markers not parsed")
    print(f"{path}: {len(found)} markers")
    places = collections.Counter((round(float(m[2]) / pitch) * pitch, round(float(m[3]) / pitch) * pitch)
                                 for m in found)
    for (x, y), count in places.most_common(10):
        print(f"  near ({x:.0f}, {y:.0f}) um: {count}")
    kinds = collections.Counter((m[0], m[6]) for m in found)
    for (kind, layer), count in kinds.most_common():
        print(f"  {kind} on {layer}: {count}")
    nets = collections.Counter(net for m in found for net in m[1].split() if net.startswith("net:"))
    print("  most named nets: " + ", ".join(f"{net[4:]} {count}" for net, count in nets.most_common(8)))


def congestion(path):
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:4] != ["x0", "y0", "x1", "y1"]:
        fail(f"{path}: not a congestion heat map")
    cells = []
    for row in rows[1:]:
        x0, y0, x1, y1, value = map(float, row)
        if not inside_partition((x0 + x1) / 2, (y0 + y1) / 2):
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        fail(f"{path}: no gcells outside the partitions")
    for name, (wx0, wy0, wx1, wy1) in WINDOWS.items():
        values = [c[4] for c in cells if c[0] >= wx0 and c[2] <= wx1 and c[1] >= wy0 and c[3] <= wy1]
        if not values:
            fail(f"{path}: no gcells in the window {name}")
        print(f"{name:30s} gcells {len(values):4d}  mean {sum(values) / len(values):5.1f}%  "
              f"max {max(values):5.1f}%  over 90% {sum(v > 90 for v in values)}")
    used = [c[4] for c in cells if c[4] > 0]
    print(f"outside the partitions: {len(used)} gcells, mean {sum(used) / len(used):.1f}%, "
          f"{sum(v > 100 for v in used)} over 100%, {sum(v > 90 for v in used)} over 90%")


parser = argparse.ArgumentParser()
parser.add_argument("--drc", nargs="*", default=[], help="detailed route reports (5_route_drc.rpt-N.rpt)")
parser.add_argument("--congestion", nargs="*", default=[], help="heat maps written by make report-cebalrai_roi")
parser.add_argument("--pitch", type=float, default=20.0, help="marker grouping in um")
arguments = parser.parse_args()
if not arguments.drc and not arguments.congestion:
    fail("nothing to read")
for report in arguments.drc:
    markers(report, arguments.pitch)
for heat_map in arguments.congestion:
    congestion(heat_map)
