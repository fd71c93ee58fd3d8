# Bewick-CRE corner-spacing check of an ECO's routes
#
# The router does not keep the technology LEF's corner spacing between the nets that it routes
# in an ECO and the nets held as special wires beside them (runs 17 and 18). This check reads
# the routed DEF and finds, on the routing layers from M2 up, each convex corner of a net that
# faces a convex corner of another net diagonally, closer than the layer's CORNERSPACING in
# both directions. Only pairs in which one side is a net that the ECO routed are reported, in
# a window around those nets. M1, cut layers and other rules are not checked here.
#
# Usage: corner_check.py [--fault] DEF TECH_LEF NET_LIST REPORT
# --fault adds a square of metal to the first routed net, diagonally beyond another net's
# corner at half the rule, which the check must report.
# Writes one line per violation to REPORT: layer, routed net, other net, the routed net's
# corner, the other net's corner, and a keep-out beyond the other net's corner (the rule's
# square, overlapping the corner by one unit) that a new route of the routed net must avoid.
# Exits 1 when there is a violation, 0 when there is none, and 2 when anything can't be read.

import re
import sys

MARGIN = 2000  # shapes kept this far (DEF units) around the routed nets' shapes
BUCKET = 512  # side (DEF units) of the buckets that index a net's rectangles for its corners


class ReadError(Exception):
    pass


def read_lef(path):
    """Layer widths, corner spacings and via shapes from the technology LEF."""
    widths, spacings, vias = {}, {}, {}
    layer = via = None
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            via_layer = None
            continue
        if words[0] == "END" and len(words) == 2:
            if words[1] == via:
                via = None
            elif words[1] == layer:
                layer = None
            continue
        if via is not None:
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                vias[via].append((via_layer, x1, y1, x2, y2))
            continue
        if layer is not None and words[0] == "WIDTH" and words[2:] == [";"]:
            widths.setdefault(layer, float(words[1]))
    for layer, body in re.findall(r"LAYER (\w+)\b(.*?)END \1", text, re.S):
        match = re.search(r'LEF58_CORNERSPACING\s*"(.*?)"', body, re.S)
        if not match:
            continue
        rule = " ".join(match.group(1).split())
        if layer == "M1":
            continue
        form = re.fullmatch(r"CORNERSPACING CONVEXCORNER (?:CORNERONLY [\d.]+ )?WIDTH 0\.0 SPACING ([\d.]+) ;",
                            rule)
        if not form:
            raise ReadError(f"corner spacing rule of {layer} not understood: {rule}")
        spacings[layer] = float(form.group(1))
    if not spacings or not vias:
        raise ReadError(f"no corner spacing rules or vias in {path}")
    return widths, spacings, vias


def tokens_of(lines):
    for line in lines:
        for word in line.split():
            yield word


def parse_def(path, widths, lef_vias, layers):
    """Each net's rectangles on the checked layers, in DEF units, and the DEF's units."""
    dbu = None
    shapes = {}  # net -> list of (layer, x1, y1, x2, y2)
    def_vias = {}
    ndr_widths = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    count = len(lines)

    def via_rects(name, x, y):
        if name in def_vias:
            return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in def_vias[name]]
        if name in lef_vias:
            return [(layer, x + round(x1 * dbu), y + round(y1 * dbu), x + round(x2 * dbu), y + round(y2 * dbu))
                    for layer, x1, y1, x2, y2 in lef_vias[name]]
        raise ReadError(f"via {name} is not defined")

    while index < count:
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words[0] == "VIAS":
            while True:
                words = lines[index].split()
                index += 1
                if words[:2] == ["END", "VIAS"]:
                    break
                text = " ".join(words)
                while not text.endswith(";"):
                    text += " " + lines[index].strip()
                    index += 1
                name = text.split()[1]
                if "+ RECT" in text and "VIARULE" not in text:
                    body = re.sub(r"\s*;$", "", text.split(None, 2)[2])
                    parts = re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
                    if not parts or len(parts) != body.count("+"):
                        raise ReadError(f"via {name} not understood: {text}")
                    def_vias[name] = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in parts]
                    continue
                rule = re.search(r"\+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\w+) (\w+) (\w+) +\+ CUTSPACING (\d+) (\d+) +"
                                 r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) +\+ ROWCOL (\d+) (\d+) +;", text)
                if not rule or "OFFSET" in text or "ORIGIN" in text:
                    raise ReadError(f"via {name} not understood: {text}")
                cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
                cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
                rows, cols = int(rows), int(cols)
                half_x = (cols * cut_x + (cols - 1) * space_x) // 2
                half_y = (rows * cut_y + (rows - 1) * space_y) // 2
                def_vias[name] = [
                    (bottom, -half_x - int(bx), -half_y - int(by), half_x + int(bx), half_y + int(by)),
                    (top, -half_x - int(tx), -half_y - int(ty), half_x + int(tx), half_y + int(ty)),
                ]
        elif words[0] == "NONDEFAULTRULES":
            rule = None
            while True:
                words = lines[index].split()
                index += 1
                if words[:2] == ["END", "NONDEFAULTRULES"]:
                    break
                if words and words[0] == "-":
                    rule = words[1]
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    ndr_widths[(rule, words[2])] = int(words[words.index("WIDTH") + 1])
        elif words[0] in ("NETS", "SPECIALNETS"):
            if dbu is None:
                raise ReadError("no UNITS before the nets")
            special = words[0] == "SPECIALNETS"
            end = ["END", words[0]]
            statement = []
            while True:
                line = lines[index]
                index += 1
                words = line.split()
                if words[:2] == end:
                    break
                statement.append(line)
                if words and words[-1] == ";":
                    net_statement(statement, special, shapes, widths, dbu, ndr_widths, via_rects, layers)
                    statement = []
        if index >= count and dbu is None:
            raise ReadError(f"{path} has no UNITS")
    return dbu, shapes


def net_statement(lines, special, shapes, widths, dbu, ndr_widths, via_rects, layers):
    words = list(tokens_of(lines))
    if words[0] != "-":
        raise ReadError(f"net statement not understood: {lines[0]}")
    name = words[1].replace("\\", "")
    rects = shapes.setdefault(name, [])
    rule = None
    if "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
    position = 2
    count = len(words)
    while position < count:
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            position = route_path(words, position + 1, special, rects, widths, dbu, rule, ndr_widths,
                                  via_rects, layers)
            continue
        if word in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "POLYGON") and not special:
            raise ReadError(f"{word} in net {name} is not understood")
        position += 1


def route_path(words, position, special, rects, widths, dbu, rule, ndr_widths, via_rects, layers):
    layer = words[position]
    position += 1
    width = None
    if special:
        width = int(words[position])
        position += 1
        while words[position] == "+":
            position += 3 if words[position + 1] == "SHAPE" else 2
    else:
        taper = words[position] == "TAPER"
        if taper:
            position += 1
        if (rule, layer) in ndr_widths and not taper:
            width = ndr_widths[(rule, layer)]
        elif layer in widths:
            width = round(widths[layer] * dbu)
    points = []
    x = y = None
    while position < len(words):
        word = words[position]
        if word == "(":
            values = []
            position += 1
            while words[position] != ")":
                values.append(words[position])
                position += 1
            position += 1
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            points.append((x, y, ext))
            continue
        if word == "RECT":
            x1, y1, x2, y2 = (int(words[position + index]) for index in (2, 3, 4, 5))
            if layer in layers:
                rects.append((layer, x + x1, y + y1, x + x2, y + y2))
            position += 7
            return position
        if word in ("NEW", ";", "+"):
            break
        # anything else after a point names a via
        for via_layer, x1, y1, x2, y2 in via_rects(word, x, y):
            if via_layer in layers:
                rects.append((via_layer, x1, y1, x2, y2))
        position += 1
        break
    if len(points) >= 2 and layer in layers:
        if width is None:
            raise ReadError(f"no width for {layer}")
        half = width // 2
        default_ext = 0 if special else half
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            e1 = default_ext if e1 is None else e1
            e2 = default_ext if e2 is None else e2
            if y1 == y2:
                low, high = (x1, x2) if x1 <= x2 else (x2, x1)
                e_low, e_high = (e1, e2) if x1 <= x2 else (e2, e1)
                rects.append((layer, low - e_low, y1 - half, high + e_high, y1 + half))
            elif x1 == x2:
                low, high = (y1, y2) if y1 <= y2 else (y2, y1)
                e_low, e_high = (e1, e2) if y1 <= y2 else (e2, e1)
                rects.append((layer, x1 - half, low - e_low, x1 + half, high + e_high))
            else:
                raise ReadError(f"diagonal segment on {layer} at {x1} {y1}")
    return position


def convex_corners(rects, cells=None, spacing=None):
    """Convex corners of the union of one net's rectangles on one layer, with the outward quadrant.

    With cells, only the corners that fall in those cells of a grid of the given spacing.
    """
    points = {(x, y) for rect in rects for x in (rect[0], rect[2]) for y in (rect[1], rect[3])}
    if cells is not None:
        points = [(x, y) for x, y in points if (x // spacing, y // spacing) in cells]
        if not points:
            return []

    # index the rectangles by the unit squares they cover
    buckets = {}
    for rect in rects:
        x1, y1, x2, y2 = rect
        if x1 < x2 and y1 < y2:
            for gx in range(x1 // BUCKET, (x2 - 1) // BUCKET + 1):
                for gy in range(y1 // BUCKET, (y2 - 1) // BUCKET + 1):
                    buckets.setdefault((gx, gy), []).append(rect)

    # keep the points with exactly one of the four unit squares around them covered
    corners = []
    for x, y in points:
        covered = []
        for sx in (-1, 1):
            # (ux, uy) is the lower left of the unit square on the (sx, sy) side of the point
            ux = x if sx > 0 else x - 1
            for sy in (-1, 1):
                uy = y if sy > 0 else y - 1
                for r in buckets.get((ux // BUCKET, uy // BUCKET), ()):
                    if r[0] <= ux < r[2] and r[1] <= uy < r[3]:
                        covered.append((sx, sy))
                        break
        if len(covered) == 1:
            sx, sy = covered[0]
            corners.append((x, y, -sx, -sy))
    return sorted(corners)


def add_fault(by_layer, routed, spacings, dbu):
    """Put a square of metal on the first routed net, diagonally half the rule beyond another net's corner."""
    for layer, nets in sorted(by_layer.items()):
        mine = [name for name in sorted(routed) if name in nets]
        others = [name for name in sorted(nets) if name not in routed]
        if not mine or not others:
            continue
        x, y, sx, sy = convex_corners(nets[others[0]])[0]
        gap = round(spacings[layer] * dbu) // 2
        side = round(0.018 * dbu)
        xs = sorted((x + sx * gap, x + sx * (gap + side)))
        ys = sorted((y + sy * gap, y + sy * (gap + side)))
        nets[mine[0]].append((xs[0], ys[0], xs[1], ys[1]))
        print(f"corner check: fault: a square of {mine[0]} on {layer} at {xs[0] / dbu:.3f} {ys[0] / dbu:.3f} um")
        return
    raise ReadError("no layer holds both a routed net and another net for the fault")


def check(def_path, lef_path, routed, fault=False):
    widths, spacings, lef_vias = read_lef(lef_path)
    layers = set(spacings)
    dbu, shapes = parse_def(def_path, widths, lef_vias, layers)
    missing = sorted(name for name in routed if name not in shapes)
    if missing:
        raise ReadError(f"{len(missing)} routed nets are not in the DEF, first {missing[0]}")
    boxes = [rect for name in routed for rect in shapes[name]]
    if not boxes:
        raise ReadError("the routed nets have no shapes on the checked layers")
    window = (min(r[1] for r in boxes) - MARGIN, min(r[2] for r in boxes) - MARGIN,
              max(r[3] for r in boxes) + MARGIN, max(r[4] for r in boxes) + MARGIN)
    by_layer = {}  # layer -> net -> rects
    for name, rects in shapes.items():
        for layer, x1, y1, x2, y2 in rects:
            if x2 > window[0] and x1 < window[2] and y2 > window[1] and y1 < window[3]:
                by_layer.setdefault(layer, {}).setdefault(name, []).append((x1, y1, x2, y2))
    if fault:
        add_fault(by_layer, set(routed), spacings, dbu)
    violations = []
    examined = 0
    for layer, nets in sorted(by_layer.items()):
        spacing = round(spacings[layer] * dbu)
        mine = sorted(set(routed) & set(nets))
        corners = {name: convex_corners(nets[name]) for name in mine}

        # take the other nets' corners only in the cells that the routed nets' corners look at
        cells = {(x // spacing + gx, y // spacing + gy)
                 for name in mine for x, y, _, _ in corners[name] for gx in (-1, 0, 1) for gy in (-1, 0, 1)}
        grid = {}
        for name, rects in nets.items():
            if name not in corners:
                corners[name] = convex_corners(rects, cells, spacing)
            for corner in corners[name]:
                grid.setdefault((corner[0] // spacing, corner[1] // spacing), []).append((name, corner))

        for name in mine:
            for x, y, sx, sy in corners[name]:
                for gx in range(x // spacing - 1, x // spacing + 2):
                    for gy in range(y // spacing - 1, y // spacing + 2):
                        for other, (ox, oy, osx, osy) in grid.get((gx, gy), []):
                            if other == name or (osx, osy) != (-sx, -sy):
                                continue
                            dx, dy = (ox - x) * sx, (oy - y) * sy
                            examined += 1
                            if dx >= 0 and dy >= 0 and (dx, dy) != (0, 0) and max(dx, dy) < spacing:
                                # the keep-out: the rule's square beyond the other net's corner
                                kx = sorted((ox - osx, ox + osx * spacing))
                                ky = sorted((oy - osy, oy + osy * spacing))
                                violations.append((layer, name, other, x, y, ox, oy, kx[0], ky[0], kx[1], ky[1]))
    return sorted(set(violations)), examined, dbu


def main():
    arguments = sys.argv[1:]
    fault = "--fault" in arguments
    if fault:
        arguments.remove("--fault")
    if len(arguments) != 4:
        print("usage: corner_check.py [--fault] DEF TECH_LEF NET_LIST REPORT", file=sys.stderr)
        return 2
    def_path, lef_path, net_list, report = arguments
    try:
        with open(net_list) as handle:
            # the database escapes brackets in names, and the DEF's names are read without escapes
            routed = sorted({line.strip().replace("\\", "") for line in handle if line.strip()})
        if not routed:
            raise ReadError(f"{net_list} names no net")
        violations, examined, dbu = check(def_path, lef_path, routed, fault)
    except (OSError, ReadError, ValueError, IndexError) as error:
        print(f"corner check: cannot check: {error}", file=sys.stderr)
        return 2
    with open(report, "w") as handle:
        for violation in violations:
            handle.write(" ".join(str(value) for value in violation) + "\n")
    print(f"corner check: {len(routed)} routed nets, {examined} facing corner pairs examined, "
          f"{len(violations)} closer than the rule")
    for layer, name, other, x, y, *_ in violations:
        print(f"corner check: {layer} {name} and {other} at {x / dbu:.3f} {y / dbu:.3f} um")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
