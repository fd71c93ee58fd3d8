#!/usr/bin/env python3
"""Bewick-CRE layout picture by unit"""

import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# Units by hierarchy prefix
UNITS = (
    ("header and write side", 0x4e79a7, ("u_ingress.", "u_write_side.")),
    ("scanner, rotator, gather", 0xf28e2b, ("u_scan_path.u_scanner.", "u_scan_path.u_rotator.",
                                            "u_scan_path.u_gather.")),
    ("tables", 0xe15759, ("u_scan_path.u_tables.",)),
    ("lanes", 0x76b7b2, ("u_scan_path.gen_lane[",)),
    ("reduction and output", 0x59a14f, ("u_scan_path.u_reduce.", "u_scan_path.u_accumulate.",
                                        "u_scan_path.u_output_queue.")),
    ("builder", 0xedc948, ("u_builder.",)),
    ("APB and status", 0xb07aa1, ("u_apb.", "u_apb_reset.", "u_status_crossing.")),
)
NEUTRAL = 0xd0d0d0

# Cells in no unit
INSERTED_BUFFERS = r"(hold|place|rebuffer|wire|load_slew|split)\d+$"
NEUTRAL_CLASSES = (
    ("clock tree", r"(clkbuf|delaybuf)_"),
    ("hold and repair buffers", INSERTED_BUFFERS),
    ("port buffers", r"(input|output)\d+$|scan_in_buffer_|scan_out_gate_|scan_en_port_buffer"),
    ("logic not traced", r"_\d+_$"),
    ("ties, resets, other", r""),
)

# Macro roles
MACROS = {"fakeregfile_64x64": "bank", "fakeram_256x128": "wide master", "fakeram_256x64": "narrow master"}

# Pins by interface
INTERFACES = (
    ("level and header", 0x2c5d8f, r"(lvl|hdr)_"),
    ("rate", 0x2e7d32, r"rate_"),
    ("CDF", 0xc29200, r"cdf_"),
    ("APB", 0x8e44ad, r"apb_"),
    ("scan", 0x333333, r"scan_"),
    ("clocks and resets", 0xd62728, r"(clk|pclk|rst_n|presetn)$"),
)

# Nets with more pins than this are not traced forward
TRACE_FANOUT = 24


def fail(message):
    sys.exit(f"image: error: {message}")


# Arguments
if len(sys.argv) != 3:
    sys.exit("usage: layout_image.py LAYOUT.def IMAGE.png")
def_path, png_path = sys.argv[1], sys.argv[2]
if not os.path.isfile(def_path) or not os.access(def_path, os.R_OK):
    fail(f"cannot read {def_path}")

# Read the cell sizes
# The DEF gives only the placement origin, so each outline comes from the LEF SIZE.
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, name + ".lef") for name in MACROS]
sizes = {}
outputs = collections.defaultdict(set)
for path in lefs:
    try:
        with open(path) as lef:
            name = pin = None
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and name:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    outputs[name].add(pin)
    except OSError as error:
        fail(f"cannot read LEF {path}: {error.strerror}")
print(f"image: {len(sizes)} cell sizes from {len(lefs)} LEFs")

# Parse the DEF
# Only the die, the components, the pins and the net connections are kept, and the routing is skipped.
units = 1000
die = None
components = []
pins = []
nets = []
section = None
declared = {}
ended = False
statement = []
in_header = False
try:
    with open(def_path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = db.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END":
                if len(words) > 1 and words[1] == section:
                    section = None
                continue
            if section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    in_header = True
                    words = words[2:]
                if in_header:
                    index = 0
                    while index < len(words):
                        if words[index] in ("+", ";"):
                            in_header = False
                            break
                        if words[index] == "(" and index + 2 < len(words):
                            if words[index + 1] != "PIN":
                                net.append((words[index + 1].replace("\\", ""), words[index + 2]))
                            index += 4
                            continue
                        index += 1
            elif section in ("COMPONENTS", "PINS"):
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] == "-":
                    (components if section == "COMPONENTS" else pins).append(statement)
                statement = []
except (OSError, UnicodeError, ValueError, IndexError) as error:
    fail(f"cannot parse {def_path}: {error}")
if not ended or section is not None:
    fail(f"{def_path} ends before END DESIGN (truncated or not a DEF)")
if die is None or not components:
    fail(f"{def_path} has no DIEAREA or no COMPONENTS")
for key, found in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
    if len(found) != declared.get(key, 0):
        fail(f"{def_path} declares {declared.get(key, 0)} {key} but {len(found)} were read")
print(f"image: {def_path}: {len(components)} components, {len(pins)} pins, {len(nets)} nets")

# Place the instances
ROTATED = ("E", "W", "FE", "FW")
instances = {}
unplaced = 0
for words in components:
    name, master = words[1].replace("\\", ""), words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            break
    else:
        unplaced += 1
        continue
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
    width, height = (round(size * units) for size in sizes[master])
    if orient in ROTATED:
        width, height = height, width
    instances[name] = (master, db.Box(x, y, x + width, y + height))
if unplaced:
    print(f"image: {unplaced} components without a placement are left out")

# Sort the cells
# Registers and clock gates keep their hierarchical names after flattening, so their unit is read from the name.
unit_of = {}
kind_of = {}
for name, (master, box) in instances.items():
    if master in MACROS:
        kind_of[name] = "macro"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")) or name.startswith(("PHY_EDGE_ROW", "TAP_TAPCELL")):
        kind_of[name] = "fill"
    else:
        kind_of[name] = "cell"
        for index, (_, _, prefixes) in enumerate(UNITS):
            if name.startswith(prefixes):
                unit_of[name] = index
                break
named = dict(unit_of)
if not named:
    fail(f"no cell in {def_path} matches a unit prefix")

# Trace the unnamed logic
# Flattening drops the hierarchy from combinational cells. Each one first takes the most common unit among the
# cells it drives, working back from the registers one logic level at a time, because a logic cone normally
# ends at a register of its own module. Logic that drives no sorted cell then takes the unit of its inputs.
relay = re.compile(rf"_\d+_$|{INSERTED_BUFFERS}")
drivers = {}
inputs = collections.defaultdict(list)
driven = collections.defaultdict(list)
for number, net in enumerate(nets):
    for name, pin in net:
        if name not in instances:
            continue
        if pin in outputs[instances[name][0]]:
            drivers[number] = name
            if len(net) <= TRACE_FANOUT:
                driven[name].append(number)
        else:
            inputs[name].append(number)


def trace(step_from):
    frontier = sorted(unit_of)
    traced = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in step_from(name):
                if other not in unit_of and kind_of.get(other) == "cell" and relay.match(other):
                    votes[other][unit_of[name]] += 1
        frontier = sorted(votes)
        for name in frontier:
            unit_of[name] = max(votes[name].items(), key=lambda item: (item[1], -item[0]))[0]
        traced += len(frontier)
    return traced


backward = trace(lambda name: [drivers[number] for number in inputs[name] if number in drivers])
forward = trace(lambda name: [other for number in driven[name] for other, _ in nets[number]])
print(f"image: {len(named)} cells sorted by name, {backward} traced from their loads, {forward} from their inputs")

# Count by class
# Inserted buffers pass the trace on but are drawn neutral, as they belong to no unit of the RTL.
cells = [name for name, kind in kind_of.items() if kind == "cell"]
drawn_unit = {}
neutral_counts = collections.Counter()
for name in cells:
    if name in unit_of and not re.match(INSERTED_BUFFERS, name):
        drawn_unit[name] = unit_of[name]
        continue
    for label, pattern in NEUTRAL_CLASSES:
        if re.match(pattern, name):
            neutral_counts[label] += 1
            break
total = len(cells)
unit_counts = collections.Counter(drawn_unit.values())
named_counts = collections.Counter(named.values())
neutral_total = sum(neutral_counts.values())
fill_total = sum(1 for kind in kind_of.values() if kind == "fill")
print(f"image: {total} cells besides macros, fill and taps")
print(f"image: {'class':34s} {'by name':>8s} {'traced':>8s} {'share':>7s}")
for index, (label, _, _) in enumerate(UNITS):
    share = 100.0 * unit_counts[index] / total
    print(f"image: {label:34s} {named_counts[index]:8d} {unit_counts[index] - named_counts[index]:8d} {share:6.1f}%")
for label, _ in NEUTRAL_CLASSES:
    share = 100.0 * neutral_counts[label] / total
    print(f"image: {'no unit, ' + label:34s} {neutral_counts[label]:8d} {'':8s} {share:6.1f}%")
print(f"image: {'no unit in all':34s} {neutral_total:8d} {'':8s} {100.0 * neutral_total / total:6.1f}%")
print(f"image: by name alone, {100.0 * (total - len(named)) / total:.1f}% of the cells would be in no unit")
print(f"image: {fill_total} fill, decap and tap cells drawn neutral and not counted")

# Sort the pins by interface and die edge
pin_marks = []
for words in pins:
    name = words[1].replace("\\", "")
    text = " ".join(words)
    if re.search(r"\+ USE (POWER|GROUND)", text):
        continue
    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not shape or not place:
        fail(f"pin {name} has no shape or placement")
    for index, (_, _, pattern) in enumerate(INTERFACES):
        if re.match(pattern, name):
            break
    else:
        fail(f"pin {name} matches no interface")
    rotation = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "M90", "FW": "M45", "FS": "M0", "FE": "M135"}
    trans = db.Trans(getattr(db.Trans, rotation[place.group(3)]), db.Vector(int(place.group(1)), int(place.group(2))))
    box = db.Box(*(int(value) for value in shape.groups())).transformed(trans)
    centre = box.center()
    gaps = {"west": centre.x - die.left, "east": die.right - centre.x,
            "south": centre.y - die.bottom, "north": die.top - centre.y}
    pin_marks.append((index, min(gaps, key=gaps.get), box))
if not pin_marks:
    fail(f"{def_path} has no signal pins")
groups = collections.defaultdict(list)
for index, side, box in pin_marks:
    groups[(side, index)].append(box.center().x if side in ("south", "north") else box.center().y)
ranks = {key: sorted(other for side, other in groups if side == key[0]).index(key[1]) for key in groups}
depth = {side: max([rank + 1 for (other, _), rank in ranks.items() if other == side] or [0])
         for side in ("west", "east", "south", "north")}
print(f"image: {len(pin_marks)} signal pins in {len(groups)} groups")

# Picture geometry
# Sizes are in DEF units and scale with the die height, so the picture reads the same at every die size.
step = die.height() // 100
legend_left = die.right + (8 + 4 * depth["east"]) * step
view_box = db.Box(die.left - (6 + 4 * depth["west"]) * step, die.bottom - (5 + 4 * depth["south"]) * step,
                  legend_left + 62 * step, die.top + (5 + 4 * depth["north"]) * step)
image_width = 1200
image_height = round(image_width * view_box.height() / view_box.width())
picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("picture")
styles = []


def layer(fill, frame=None, pattern=0, width=1, overlay=True):
    index = picture.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, pattern, width, overlay))
    return canvas.shapes(index)


font = db.TextGenerator.default_generator()


def write(shapes, string, x, y, height, align="left", vertical=False):
    glyphs = font.text(string, picture.dbu, height / units / 0.8)
    bounds = glyphs.bbox()
    shift = {"left": 0, "centre": bounds.width() // 2, "right": bounds.width()}[align]
    glyphs.move(-bounds.left - shift, -bounds.bottom - bounds.height() // 2)
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90))
    glyphs.move(x, y)
    shapes.insert(glyphs)


# Draw the die and the cells
# Every class gets one merged region, which keeps the rendering fast.
neutral_shapes = layer(NEUTRAL, overlay=False)
unit_shapes = [layer(colour, overlay=False) for _, colour, _ in UNITS]
layer(0xffffff, 0x000000, 1).insert(die)
regions = [db.Region() for _ in range(len(UNITS) + 1)]
for name, (master, box) in instances.items():
    if kind_of[name] != "macro":
        regions[drawn_unit.get(name, len(UNITS))].insert(box)
neutral_shapes.insert(regions[-1].merged())
for index, shapes in enumerate(unit_shapes):
    shapes.insert(regions[index].merged())

# Draw the macros
# Banks are numbered by the generate index in the instance name.
macro_shapes = layer(0xf4f4f4, 0x202020, 0, 2)
label_shapes = layer(0x202020)
macro_count = 0
for name, (master, box) in sorted(instances.items()):
    if master not in MACROS:
        continue
    bank = re.search(r"gen_bank\[(\d+)\]", name)
    role = f"bank {bank.group(1)}" if master.startswith("fakeregfile") and bank else MACROS[master]
    macro_shapes.insert(box)
    write(label_shapes, role, box.center().x + step, box.center().y, round(2.6 * step), "centre", True)
    macro_count += 1
print(f"image: {macro_count} macros")

# Mark cells by name
# LAYOUT_MARK is a pattern of instance names, and LAYOUT_MARK_2 and LAYOUT_MARK_3 give two more
# sets, each with its own _LABEL. Each cell is a few pixels wide, so it gets a ring.
mark_sets = []
for suffix, colour in (("", 0xe00000), ("_2", 0x0050ff), ("_3", 0x00a000)):
    mark_pattern = os.environ.get(f"LAYOUT_MARK{suffix}", "")
    if not mark_pattern:
        continue
    mark_label = os.environ.get(f"LAYOUT_MARK{suffix}_LABEL", "marked")
    mark_shapes = layer(colour, colour, 1, 2)
    marked = [box for name, (master, box) in instances.items() if re.search(mark_pattern, name)]
    for box in marked:
        centre = box.center()
        mark_shapes.insert(db.Box(centre.x - 2 * step, centre.y - 2 * step, centre.x + 2 * step, centre.y + 2 * step))
    print(f"image: {len(marked)} cells marked as {mark_label}")
    mark_sets.append((mark_label, len(marked), mark_shapes))

# Draw the pins
# A pin is narrower than a pixel, so each one gets a tick outside the die and each group a named bar.
pin_shapes = [layer(colour) for _, colour, _ in INTERFACES]
for index, side, box in pin_marks:
    centre = box.center()
    half = max(box.width(), box.height(), step // 3) // 2
    tick = {"west": db.Box(die.left - 3 * step, centre.y - half, die.left, centre.y + half),
            "east": db.Box(die.right, centre.y - half, die.right + 3 * step, centre.y + half),
            "south": db.Box(centre.x - half, die.bottom - 3 * step, centre.x + half, die.bottom),
            "north": db.Box(centre.x - half, die.top, centre.x + half, die.top + 3 * step)}[side]
    pin_shapes[index].insert(tick)
for (side, index), places in sorted(groups.items()):
    low, high = min(places) - step // 2, max(places) + step // 2
    offset = (4 + 4 * ranks[(side, index)]) * step
    label = INTERFACES[index][0]
    height = round(2.4 * step)
    if side == "south":
        pin_shapes[index].insert(db.Box(low, die.bottom - offset - step, high, die.bottom - offset))
        write(label_shapes, label, high + step, die.bottom - offset - step // 2, height)
    elif side == "north":
        pin_shapes[index].insert(db.Box(low, die.top + offset, high, die.top + offset + step))
        write(label_shapes, label, high + step, die.top + offset + step // 2, height)
    elif side == "west":
        pin_shapes[index].insert(db.Box(die.left - offset - step, low, die.left - offset, high))
        write(label_shapes, label, die.left - offset - 2 * step, (low + high) // 2, height, "centre", True)
    else:
        pin_shapes[index].insert(db.Box(die.right + offset, low, die.right + offset + step, high))
        write(label_shapes, label, die.right + offset + 3 * step, (low + high) // 2, height, "centre", True)

# Draw the legend
text_height = round(2.5 * step)
row = round(4.6 * step)
y = view_box.top - 3 * step
write(label_shapes, f"bewick_cre {os.path.basename(def_path)}", legend_left, y, round(3 * step))
y -= round(4.4 * step)
write(label_shapes, f"{die.width() / units:.1f} x {die.height() / units:.1f} um, {total} cells", legend_left, y,
      text_height)
entries = [("Standard cells by unit", None)]
entries += [(f"{label} ({100.0 * unit_counts[index] / total:.0f}%)", unit_shapes[index])
            for index, (label, _, _) in enumerate(UNITS)]
entries += [(f"no unit ({100.0 * neutral_total / total:.0f}%), fill, taps", neutral_shapes)]
entries += [("SRAM macro", macro_shapes)]
entries += [(f"{label} ({count} cells)", shapes) for label, count, shapes in mark_sets if count]
entries += [("Pins by interface", None)]
entries += [(label, pin_shapes[index]) for index, (label, _, _) in enumerate(INTERFACES)]
for label, shapes in entries:
    if shapes is None:
        y -= round(1.6 * row)
        write(label_shapes, label, legend_left, y, round(2.8 * step))
    else:
        y -= row
        shapes.insert(db.Box(legend_left, y - round(1.6 * step), legend_left + 4 * step, y + round(1.6 * step)))
        write(label_shapes, label, legend_left + 6 * step, y, text_height)
y -= round(1.2 * row)
for line in ("Unnamed logic takes the unit", "of the registers it feeds.", "Power grid and routing", "are not drawn."):
    write(label_shapes, line, legend_left, y, round(2.2 * step))
    y -= round(3.4 * step)

# Render without a display
# The cells are drawn without anti-aliasing to keep the PNG small, and the text and outlines with it.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()


def render(overlay, oversampling):
    view.clear_layers()
    for index, fill, frame, pattern, width, group in styles:
        if group != overlay:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(index).layer}/0@1"
        properties.frame_color = 0xff000000 | frame
        properties.fill_color = 0xff000000 | fill
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    pixels = view.get_pixels_with_options(image_width, image_height, 0, oversampling, 0,
                                          db.DBox(view_box) * picture.dbu).to_bytes()
    return pixels[:8], numpy.frombuffer(pixels[8:], dtype=numpy.uint32)


header, cells_image = render(False, 1)
_, overlay_image = render(True, 2)
if cells_image.size != image_width * image_height or overlay_image.size != cells_image.size:
    fail("the renderer returned an image of the wrong size")
image = numpy.where(overlay_image & 0xffffff != 0xffffff, overlay_image, cells_image)
try:
    lay.PixelBuffer.from_bytes(header + image.tobytes()).write_png(png_path)
except RuntimeError as error:
    fail(f"cannot write {png_path}: {error}")
if not os.path.isfile(png_path):
    fail(f"{png_path} was not written")
print(f"image: wrote {png_path} ({image_width} x {image_height} pixels, {os.path.getsize(png_path)} bytes)")
