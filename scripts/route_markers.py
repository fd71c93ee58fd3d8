#!/usr/bin/env python3
"""Bewick-CRE router markers by place"""

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_SIZES = {
    "fakeregfile_64x64": None,
    "fakeram_256x128": None,
    "fakeram_256x64": None,
}

# Arguments
if len(sys.argv) != 4:
    sys.exit("usage: route_markers.py MARKERS.rpt LAYOUT.def IMAGE.png")
report_path, def_path, png_path = sys.argv[1:]

# Read the macro sizes
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
for name in MACRO_SIZES:
    with open(os.path.join(lef_dir, name + ".lef")) as lef:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    MACRO_SIZES[name] = (float(size.group(1)), float(size.group(2)))

# Read the die and the macros from the DEF
units = None
die = None
macros = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_path) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        else:
            match = component.match(line)
            if match and match.group(2) in MACRO_SIZES:
                width, height = MACRO_SIZES[match.group(2)]
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append((match.group(1), x, y, x + width, y + height))
        if line.startswith("NETS"):
            break
if die is None or len(macros) != 10:
    sys.exit(f"markers: expected a die and 10 macros in {def_path}, found {len(macros)} macros")
print(f"markers: die {die[2]:.3f} x {die[3]:.3f} um, {len(macros)} macros")

# Name the regions
# The banks fill the western half, the masters the north-east corner with their channel
# between them, and the tables and lanes the middle.
banks = [box for box in macros if "bank" in box[0]]
masters = sorted((box for box in macros if "bank" not in box[0]), key=lambda box: box[1])
bank_east = max(box[3] for box in banks)
channel = (masters[0][3], masters[0][2], masters[1][1], die[3])
masters_west = masters[0][1]
masters_south = min(box[2] for box in masters)


def region(x, y):
    if x < 2 or y < 2 or x > die[2] - 2 or y > die[3] - 2:
        return "pin edges"
    for name, x0, y0, x1, y1 in macros:
        if x0 - 2 <= x <= x1 + 2 and y0 - 2 <= y <= y1 + 2:
            return "macro pin edges" if "bank" in name else "master edges"
    if channel[0] <= x <= channel[2] and y >= channel[1]:
        return "master channel"
    if x < bank_east:
        return "bank rows"
    if x > masters_west and y < masters_south:
        return "east"
    return "middle"


# Read the markers
rule_line = re.compile(r"violation type:\s*(.+)")
box_line = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s+on Layer\s+(\S+)")
markers = []
rule = None
with open(report_path) as report:
    for line in report:
        match = rule_line.search(line)
        if match:
            rule = match.group(1).strip()
            continue
        match = box_line.search(line)
        if match:
            if rule is None:
                sys.exit(f"markers: a box without a rule in {report_path}: {line.strip()}")
            x0, y0, x1, y1 = (float(match.group(index)) for index in range(1, 5))
            markers.append((rule, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            rule = None
if not markers:
    sys.exit(f"markers: no markers read from {report_path}")
print(f"markers: {len(markers)} markers read")

# Count by rule, layer and region
by_rule = collections.Counter((rule, layer) for rule, layer, _, _ in markers)
by_region = collections.Counter(region(x, y) for _, _, x, y in markers)
print("markers: by rule and layer")
for (rule, layer), count in by_rule.most_common():
    print(f"  {rule:<16} {layer:<4} {count:>6}")
print("markers: by region")
for name, count in by_region.most_common():
    print(f"  {name:<16} {count:>6} ({100.0 * count / len(markers):.1f}%)")

# Count in 5 um bins
bins = collections.Counter((int(x // 5), int(y // 5)) for _, _, x, y in markers)
print("markers: densest 5 um bins")
for (bin_x, bin_y), count in bins.most_common(8):
    print(f"  ({5 * bin_x:>3}, {5 * bin_y:>3}) {count:>5} {region(5 * bin_x + 2.5, 5 * bin_y + 2.5)}")

# Draw the macros and the markers
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("markers")
groups = {
    "die": (picture.layer(1, 0), 0x000000, 0xffffff, 1),
    "macros": (picture.layer(2, 0), 0x806020, 0xe8d8b0, 0),
    "M2": (picture.layer(3, 0), 0xd02020, 0xd02020, 0),
    "M3": (picture.layer(4, 0), 0x2060d0, 0x2060d0, 0),
    "upper": (picture.layer(5, 0), 0x20a020, 0x20a020, 0),
}
canvas.shapes(groups["die"][0]).insert(db.DBox(*die))
for _, x0, y0, x1, y1 in macros:
    canvas.shapes(groups["macros"][0]).insert(db.DBox(x0, y0, x1, y1))
for _, layer, x, y in markers:
    group = layer if layer in ("M2", "M3") else "upper"
    canvas.shapes(groups[group][0]).insert(db.DBox(x - 0.25, y - 0.25, x + 0.25, y + 0.25))

# Render and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
for layer, frame, fill, pattern in groups.values():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.frame_color = 0xff000000 | frame
    properties.fill_color = 0xff000000 | fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image_with_options(png_path, 900, 620, 0, 0, 0, db.DBox(), False)
print(f"markers: wrote {png_path} ({os.path.getsize(png_path)} bytes)")
