#!/usr/bin/env python3
"""Bewick-CRE router markers against worker tiles"""

import argparse
import collections
import re
import sys

MARKER = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)")

parser = argparse.ArgumentParser(description="Sort a detailed-route marker report by rule, layer and "
                                             "distance to the router's worker tile edges.")
parser.add_argument("report", help="marker report of detailed_route (-output_drc)")
parser.add_argument("--gcell", type=float, required=True, help="GCell pitch in um")
parser.add_argument("--tile", type=int, default=7, help="GCells on a worker tile's side (7)")
parser.add_argument("--offset", type=int, default=0, help="tile offset in GCells (0 in the first pass)")
parser.add_argument("--edge", type=float, default=0.1, help="distance in um that counts as at an edge")
parser.add_argument("--limit", type=int, default=10, help="markers to list")
arguments = parser.parse_args()

# Read the markers
markers = []
rule = None
sources = ""
with open(arguments.report) as handle:
    for line in handle:
        text = line.strip()
        if text.startswith("violation type:"):
            rule = text.split(":", 1)[1].strip()
        elif text.startswith("srcs:"):
            sources = text.split(":", 1)[1].strip()
        elif text.startswith("bbox"):
            match = MARKER.search(text)
            if not match or rule is None:
                sys.exit(f"markers: cannot read '{text}' in {arguments.report}")
            x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
            markers.append((rule, match.group(5), sources, x1, y1, x2, y2))
            rule = None
        elif text:
            continue
if rule is not None:
    sys.exit(f"markers: the last marker of {arguments.report} has no box")
print(f"markers: {len(markers)} in {arguments.report}")


# Distance from a box to the nearest tile edge, in x or y
def edge_distance(low, high):
    pitch = arguments.tile * arguments.gcell
    origin = arguments.offset * arguments.gcell
    nearest = None
    for value in (low, high):
        phase = (value - origin) % pitch
        distance = min(phase, pitch - phase)
        nearest = distance if nearest is None else min(nearest, distance)
    crossing = int((low - origin) // pitch) != int((high - origin) // pitch)
    return 0.0 if crossing else nearest


# Count them by rule and layer, and at tile edges
by_rule = collections.Counter()
at_edge = collections.Counter()
for rule, layer, sources, x1, y1, x2, y2 in markers:
    by_rule[(rule, layer)] += 1
    if min(edge_distance(x1, x2), edge_distance(y1, y2)) <= arguments.edge:
        at_edge[(rule, layer)] += 1
pitch = arguments.tile * arguments.gcell
chance = 1 - (1 - 2 * arguments.edge / pitch) ** 2
print(f"markers: tiles of {arguments.tile} GCells ({pitch:.3f} um) at an offset of {arguments.offset}; "
      f"a box within {arguments.edge} um of an edge by chance: {100 * chance:.1f}%")
print(f"{'rule':<28} {'layer':<6} {'markers':>8} {'at edge':>8}")
for (rule, layer), count in sorted(by_rule.items(), key=lambda item: -item[1]):
    print(f"{rule:<28} {layer:<6} {count:>8} {at_edge[(rule, layer)]:>8}")
total_edge = sum(at_edge.values())
share = 100 * total_edge / len(markers) if markers else 0
print(f"{'all':<28} {'':<6} {len(markers):>8} {total_edge:>8} ({share:.1f}%)")

# List the first few
for rule, layer, sources, x1, y1, x2, y2 in markers[:arguments.limit]:
    print(f"markers: {rule} on {layer} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}): {sources}")
