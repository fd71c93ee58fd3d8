#!/usr/bin/env python3
"""Bewick-CRE layout picture"""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeregfile_64x64", "fakeram_256x128", "fakeram_256x64")

# Arguments
if len(sys.argv) != 3:
    sys.exit("usage: layout_image.py LAYOUT.def IMAGE.png")
def_path, png_path = sys.argv[1], sys.argv[2]

# Collect the LEFs
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in MACROS]
print(f"image: reading {def_path} with {len(lefs)} LEFs")

# Read the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Outlines from the LEF sizes
# The reader gives the abstracts no outline shapes, so each box comes from its SIZE.
outlines = {}
for path in lefs[1:]:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                width, height = float(words[1]), float(words[3])
                outlines[name] = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))

# Draw a plain picture
# Instances become boxes on their own layer, so macros, cells and taps get distinct colors.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
layers = {
    "die": picture.layer(1, 0),
    "cells": picture.layer(2, 0),
    "taps": picture.layer(3, 0),
    "macros": picture.layer(4, 0),
    "wires": picture.layer(7, 0),
    "straps": picture.layer(5, 0),
    "pins": picture.layer(6, 0),
}
canvas.shapes(layers["die"]).insert(top.bbox())
counts = {"cells": 0, "taps": 0, "macros": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in outlines:
        continue
    box = outlines[name].transformed(instance.trans)
    if name.startswith(("FILLER", "DECAP")):
        continue
    if name in MACROS:
        kind = "macros"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] += 1
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name == "M9":
        canvas.shapes(layers["straps"]).insert(top.shapes(index))
    elif info.name in ("M5", "M6", "M7"):
        canvas.shapes(layers["wires"]).insert(top.shapes(index))
    elif info.name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(400, 400))
print(f"image: {counts['macros']} macros, {counts['cells']} cells, {counts['taps']} taps")

# Colors
styles = {
    "die": (0x000000, 0xffffff, 1),
    "cells": (0x7f9fd0, 0x9fb8e8, 0),
    "taps": (0xb0b0b0, 0xb0b0b0, 0),
    "macros": (0x806020, 0xe0b050, 0),
    "wires": (0x60a060, 0x60a060, 1),
    "straps": (0xc0a0a0, 0xc0a0a0, 1),
    "pins": (0xd02020, 0xd02020, 0),
}

# Render and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
for kind, (frame, fill, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[kind]).layer}/0@1"
    properties.frame_color = 0xff000000 | frame
    properties.fill_color = 0xff000000 | fill
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image_with_options(png_path, 900, 620, 0, 0, 0, db.DBox(), False)
print(f"image: wrote {png_path} ({os.path.getsize(png_path)} bytes)")
