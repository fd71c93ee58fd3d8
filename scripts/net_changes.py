#!/usr/bin/env python3
# Bewick-CRE net changes between two DEFs

import argparse
import os
import re
import subprocess
import sys
import tempfile

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
HEADER_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                     "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
# Sections that say nothing about signal wiring or cells are read to their END and not interpreted.
PASSED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                   "SPECIALNETS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS"}
NET_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "XTALK": 1, "PATTERN": 1, "ESTCAP": 1, "ORIGINAL": 1, "FREQUENCY": 1,
               "SHIELDNET": 1, "FIXEDBUMP": 0}
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}


class ParseError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.words = self._words()
        self.line = 0
        self.ahead = None

    def _words(self):
        for number, line in enumerate(self.handle, 1):
            for match in TOKEN.finditer(line):
                word = match.group()
                if word.startswith("#"):
                    break
                yield number, word

    def peek(self):
        if self.ahead is None:
            self.ahead = next(self.words, (self.line, None))
        return self.ahead[1]

    def take(self):
        word = self.peek()
        if word is None:
            raise ParseError(f"{self.path}: the file ends early, after line {self.line}")
        self.line = self.ahead[0]
        self.ahead = None
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            self.fail(f"'{word}' expected, '{found}' found")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.fail(f"a number expected, '{word}' found")

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def fail(self, text):
        raise ParseError(f"{self.path}:{self.line}: {text}")


class Design:
    def __init__(self):
        self.units = None
        self.via_layers = {}  # via name: its layers, cut layers included where the DEF gives no rule
        self.cells = {}  # name: (master, x, y, orient)
        self.nets = {}  # name: Net


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = set()
        self.use = "SIGNAL"
        self.rule = None
        self.segments = []  # (layer, rule, mask, (x, y, ext), (x, y, ext))
        self.vias = []  # (name, orient, mask, x, y)
        self.rects = []  # (layer, mask, x1, y1, x2, y2)
        self.shape = None


def plain(name):
    return name.replace("\\", "")


def read_lef(path):
    """Routing layers and each via's layers from a technology LEF."""
    routing, vias = set(), {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if via is not None:
                if words[:2] == ["END", via]:
                    via = None
                elif words[0] == "LAYER":
                    vias[via].append(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer is not None and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(layer)
            elif words[:2] == ["END", layer]:
                layer = None
    if not routing:
        raise ParseError(f"{path}: no routing layer found")
    return routing, vias


def read_def(path):
    design = Design()
    tokens = Tokens(path)
    try:
        while (word := tokens.take()) != "END" or tokens.peek() != "DESIGN":
            if word in HEADER_STATEMENTS:
                words = tokens.statement()
                if word == "UNITS":
                    if words[:2] != ["DISTANCE", "MICRONS"] or len(words) != 3:
                        tokens.fail(f"UNITS {' '.join(words)} not understood")
                    design.units = int(words[2])
            elif word in PASSED_SECTIONS:
                pass_section(tokens, word)
            elif word == "VIAS":
                read_vias(tokens, design)
            elif word == "COMPONENTS":
                read_components(tokens, design)
            elif word == "NETS":
                read_nets(tokens, design)
            else:
                tokens.fail(f"'{word}' is not a DEF statement or section that this script knows")
        tokens.take()
        if tokens.peek() is not None:
            tokens.fail("text after END DESIGN")
    except OSError as error:
        raise ParseError(f"{path}: {error}")
    finally:
        tokens.handle.close()
    if design.units is None:
        raise ParseError(f"{path}: no UNITS")
    return design


def pass_section(tokens, section):
    if tokens.peek() != "-" and section != "PROPERTYDEFINITIONS":
        tokens.number()
        tokens.expect(";")
    while tokens.peek() != "END":
        tokens.statement()
    tokens.take()
    tokens.expect(section)


def section_items(tokens, section):
    """The statements of a section, after checking their count against its header."""
    count = tokens.number()
    tokens.expect(";")
    found = 0
    while tokens.peek() != "END":
        words = tokens.statement()
        if not words or words[0] != "-" or len(words) < 2:
            tokens.fail(f"a {section} statement must begin with '- NAME'")
        found += 1
        yield words
    tokens.take()
    tokens.expect(section)
    if found != count:
        tokens.fail(f"{section} says {count} and holds {found}")


def read_vias(tokens, design):
    for words in section_items(tokens, "VIAS"):
        name = words[1]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            design.via_layers[name] = [words[index + 1], words[index + 3]]
        else:
            layers = [words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")]
            if not layers:
                tokens.fail(f"via {name} has no LAYERS, RECT or POLYGON")
            design.via_layers[name] = sorted(set(layers))


def read_components(tokens, design):
    for words in section_items(tokens, "COMPONENTS"):
        name, master = plain(words[1]), words[2]
        place = (None, None, None)
        index = 3
        while index < len(words):
            if words[index] != "+":
                tokens.fail(f"component {name}: '{words[index]}' not understood")
            option = words[index + 1]
            index += 2
            if option in ("PLACED", "FIXED", "COVER"):
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] not in ORIENTS:
                    tokens.fail(f"component {name}: {option} not understood")
                place = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
                index += 5
            elif option == "UNPLACED":
                pass
            elif option in COMPONENT_OPTIONS:
                index += COMPONENT_OPTIONS[option]
            elif option == "HALO":
                index += 5 if words[index] == "SOFT" else 4
            elif option == "PROPERTY":
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                tokens.fail(f"component {name}: option {option} not understood")
        design.cells[name] = (master, *place)


def read_nets(tokens, design):
    for words in section_items(tokens, "NETS"):
        net = read_net(tokens, words)
        if net.name in design.nets:
            tokens.fail(f"net {net.name} appears twice")
        design.nets[net.name] = net


def read_net(tokens, words):
    if words[1] == "MUSTJOIN":
        tokens.fail("MUSTJOIN nets are not understood")
    net = Net(plain(words[1]))
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        pin = words[index + 1:end]
        if pin[2:] == ["+", "SYNTHESIZED"]:
            pin = pin[:2]
        if len(pin) != 2:
            tokens.fail(f"net {net.name}: connection ( {' '.join(pin)} ) not understood")
        net.pins.add((plain(pin[0]), plain(pin[1])))
        index = end + 1
    paths = []
    while index < len(words):
        if words[index] != "+":
            tokens.fail(f"net {net.name}: '{words[index]}' not understood")
        option = words[index + 1]
        index += 2
        if option == "USE":
            net.use = words[index]
            index += 1
        elif option == "NONDEFAULTRULE":
            net.rule = words[index]
            index += 1
        elif option in PATH_TYPES:
            start = index
            while index < len(words) and words[index] != "+":
                index += 1
            paths.append(words[start:index])
        elif option in NET_OPTIONS:
            index += NET_OPTIONS[option]
        elif option == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            tokens.fail(f"net {net.name}: option {option} not understood")
    # Paths are read last, because NONDEFAULTRULE may follow them.
    for words in paths:
        start = 0
        for index in range(len(words) + 1):
            if index == len(words) or (words[index] == "NEW" and index > start):
                read_path(tokens, net, words[start + (words[start] == "NEW"):index])
                start = index
    return net


def read_path(tokens, net, words):
    """Segments, vias and patches of one path. A layer after a via is kept as (via, layer before)."""
    if not words:
        tokens.fail(f"net {net.name}: empty path")
    layer = words[0]
    rule = net.rule or ""
    index = 1
    if index < len(words) and words[index] == "TAPER":
        rule = ""
        index += 1
    elif index < len(words) and words[index] == "TAPERRULE":
        rule = words[index + 1]
        index += 2
    if index < len(words) and words[index] == "STYLE":
        rule += f" style {words[index + 1]}"
        index += 2
    point = None
    mask = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = index + 1
            while end < len(words) and words[end] != ")":
                end += 1
            values = words[index + 1:end]
            if end == len(words) or len(values) not in (2, 3):
                tokens.fail(f"net {net.name}: point ( {' '.join(values)} ) not understood")
            if point is None and "*" in values[:2]:
                tokens.fail(f"net {net.name}: '*' in the first point of a path")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            new = (x, y, int(values[2]) if len(values) == 3 else None)
            if point is not None:
                if x != point[0] and y != point[1]:
                    tokens.fail(f"net {net.name}: diagonal segment on {layer} to ( {x} {y} )")
                net.segments.append((layer, rule, mask, point, new))
            point = new
            mask = None
            index = end + 1
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "VIRTUAL":
            if words[index + 1] != "(" or words[index + 4] != ")":
                tokens.fail(f"net {net.name}: VIRTUAL not understood")
            point = (int(words[index + 2]), int(words[index + 3]), None)
            index += 5
        elif word == "RECT":
            index += 1
            if words[index] == "MASK":
                mask = words[index + 1]
                index += 2
            if point is None or words[index] != "(" or words[index + 5] != ")":
                tokens.fail(f"net {net.name}: RECT not understood")
            x1, y1, x2, y2 = (int(value) for value in words[index + 1:index + 5])
            net.rects.append((layer, mask, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            mask = None
            index += 6
        elif re.fullmatch(r"[-+]?\d+", word) or word in ("*", ")", "NEW", "TAPER", "TAPERRULE", "STYLE"):
            tokens.fail(f"net {net.name}: '{word}' out of place in a path on {layer}")
        else:
            if point is None:
                tokens.fail(f"net {net.name}: via {word} before any point")
            orient = None
            if index + 1 < len(words) and words[index + 1] in ORIENTS:
                orient = words[index + 1]
                index += 1
            net.vias.append((word, orient, mask, point[0], point[1]))
            layer = (word, layer)
            point = (point[0], point[1], None)
            mask = None
            index += 1


def resolve_layer(layer, design, routing, lef_vias):
    """The layer that a path continues on after one via or more."""
    if isinstance(layer, str):
        return layer
    via, before = layer
    before = resolve_layer(before, design, routing, lef_vias)
    layers = design.via_layers.get(via) or lef_vias.get(via)
    if layers is None:
        raise ParseError(f"via {via} is defined neither in the DEF nor in a LEF (give the technology LEF)")
    metals = [name for name in layers if name in routing] if len(layers) != 2 else layers
    if len(metals) != 2 or before not in metals:
        raise ParseError(f"via {via} joins {', '.join(layers)}, and a path on {before} continues through it; "
                         f"give the technology LEF")
    return metals[1] if metals[0] == before else metals[0]


def merge(intervals):
    """Union of collinear intervals, each end with the set of its extensions."""
    merged = []
    for low, high, low_ext, high_ext in sorted(intervals):
        if merged and low <= merged[-1][1]:
            last = merged[-1]
            if low == last[0]:
                last[2] |= low_ext
            if high > last[1]:
                last[1], last[3] = high, set(high_ext)
            elif high == last[1]:
                last[3] |= high_ext
        else:
            merged.append([low, high, set(low_ext), set(high_ext)])
    return merged


def ext_key(exts):
    return tuple(sorted(-1 if ext is None else ext for ext in exts))


def shape_of(net, design, routing, lef_vias):
    """The net's wiring as a sorted tuple of merged segments, dots, vias and patches."""
    groups = {}
    dots = set()
    for layer, rule, mask, (x1, y1, e1), (x2, y2, e2) in net.segments:
        layer = resolve_layer(layer, design, routing, lef_vias)
        if (x1, y1) == (x2, y2):
            for ext in {e1, e2}:
                dots.add((layer, rule, mask, x1, y1, ext))
        elif y1 == y2:
            ends = sorted([(x1, e1), (x2, e2)])
            groups.setdefault((layer, rule, mask, "x", y1), []).append((ends[0][0], ends[1][0], {ends[0][1]}, {ends[1][1]}))
        else:
            ends = sorted([(y1, e1), (y2, e2)])
            groups.setdefault((layer, rule, mask, "y", x1), []).append((ends[0][0], ends[1][0], {ends[0][1]}, {ends[1][1]}))
    items = []
    covered = set()
    for (layer, rule, mask, axis, across), intervals in groups.items():
        for low, high, low_ext, high_ext in merge(intervals):
            items.append(("wire", layer, rule, str(mask), axis, across, low, high, ext_key(low_ext), ext_key(high_ext)))
            for dot in dots:
                if dot[:3] != (layer, rule, mask) or dot[5] is not None:
                    continue
                along, other = (dot[3], dot[4]) if axis == "x" else (dot[4], dot[3])
                if other == across and (low < along < high or (along == low and low_ext == {None})
                                        or (along == high and high_ext == {None})):
                    covered.add(dot)
    items += [("dot", layer, rule, str(mask), x, y, ext_key([ext])) for layer, rule, mask, x, y, ext in dots - covered]
    items += [("via", name, str(orient), str(mask), x, y) for name, orient, mask, x, y in set(net.vias)]
    items += [("rect", layer, str(mask), x1, y1, x2, y2) for layer, mask, x1, y1, x2, y2 in set(net.rects)]
    return tuple(sorted(items))


def compare(before_path, after_path, lef_path=None):
    routing, lef_vias = read_lef(lef_path) if lef_path else (set(), {})
    before, after = read_def(before_path), read_def(after_path)
    if before.units != after.units:
        raise ParseError(f"the DEFs have other units ({before.units} and {after.units})")
    for design, path in ((before, before_path), (after, after_path)):
        if lef_path:
            unknown = {via[0] for net in design.nets.values() for via in net.vias} - design.via_layers.keys() - lef_vias.keys()
            if unknown:
                raise ParseError(f"{path}: {len(unknown)} vias are defined neither in it nor in the LEF, "
                                 f"first {min(unknown)}")
        else:
            routing = {layer for net in design.nets.values() for layer, *_ in net.segments if isinstance(layer, str)}
        for net in design.nets.values():
            net.shape = shape_of(net, design, routing, lef_vias)
    names = before.nets.keys() & after.nets.keys()
    result = {
        "before": len(before.nets),
        "after": len(after.nets),
        "added": sorted(after.nets.keys() - before.nets.keys()),
        "removed": sorted(before.nets.keys() - after.nets.keys()),
        "rerouted": sorted(name for name in names if before.nets[name].shape != after.nets[name].shape),
        "reconnected": sorted(name for name in names if before.nets[name].pins != after.nets[name].pins),
        "clock": {name for design in (before, after) for name, net in design.nets.items()
                  if net.use == "CLOCK" or net.rule},
    }
    cells = before.cells.keys() & after.cells.keys()
    result["cells"] = {
        "added": sorted(after.cells.keys() - before.cells.keys()),
        "removed": sorted(before.cells.keys() - after.cells.keys()),
        "resized": sorted(name for name in cells if before.cells[name][0] != after.cells[name][0]),
        "moved": sorted(name for name in cells if before.cells[name][1:] != after.cells[name][1:]),
    }
    return result


def report(result, list_nets, list_clock):
    rerouted = result["rerouted"]
    clock = [name for name in rerouted if name in result["clock"]]
    cells = result["cells"]
    print(f"net changes: {result['before']} nets before, {result['after']} after, "
          f"{len(result['added'])} added, {len(result['removed'])} removed")
    print(f"net changes: {len(rerouted)} nets rerouted, {len(rerouted) - len(clock)} signal and {len(clock)} clock")
    print(f"net changes: {len(result['reconnected'])} nets with other connections")
    print(f"net changes: cells {len(cells['added'])} added, {len(cells['removed'])} removed, "
          f"{len(cells['resized'])} resized, {len(cells['moved'])} moved")
    if list_nets:
        for name in rerouted:
            kind = "clock" if name in result["clock"] else "signal"
            note = ", other connections" if name in result["reconnected"] else ""
            print(f"rerouted {kind} {name}{note}")
        for name in sorted(set(result["reconnected"]) - set(rerouted)):
            print(f"reconnected {name}, same wiring")
        for word in ("added", "removed"):
            for name in result[word]:
                print(f"{word} net {name}")
        for word, names in cells.items():
            for name in names:
                print(f"{word} cell {name}")
    elif list_clock:
        for name in clock:
            print(f"rerouted clock {name}")


# Tiny DEFs for the self-test
# The second DEF writes the net held in the same wires another way: paths split, reversed and
# reordered, a via continued into its upper layer, and a zero-length stub at the via. Net moved
# takes a jog.
SELF_TEST_HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA23_1 + VIARULE M2_M3 + CUTSIZE 18 18 + LAYERS M2 V2 M3 + CUTSPACING 18 18 + ENCLOSURE 5 0 0 5 ;
END VIAS
COMPONENTS 3 ;
    - u_a BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_b BUFx2_ASAP7_75t_L + PLACED ( 3000 1000 ) FS ;
    - u_c BUFx2_ASAP7_75t_L + FIXED ( 5000 1000 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( u_a A ) + USE CLOCK + NONDEFAULTRULE wide
      + ROUTED M4 ( 500 500 ) ( * 5000 ) ;
"""
SELF_TEST_BEFORE = SELF_TEST_HEAD + """    - held ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) VIA23_1
      NEW M3 ( 3000 2000 ) ( * 4000 )
      NEW M2 ( 3000 2000 ) RECT ( -50 -9 50 9 ) ;
    - moved ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 3000 3000 ) ( 5000 * ) ;
END NETS
END DESIGN
"""
SELF_TEST_AFTER = SELF_TEST_HEAD + """    - held ( u_b A ) ( u_a Y ) + USE SIGNAL
      + ROUTED M2 ( 3000 2000 ) RECT ( -50 -9 50 9 )
      NEW M2 ( 2000 2000 ) ( 1000 * )
      NEW M2 ( 1500 2000 ) ( 3000 * ) VIA23_1 ( * * ) ( * 3000 ) ( * 4000 ) ;
    - moved ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 3000 3000 ) ( 4000 * ) ( * 3200 ) ( 5000 * ) ;
END NETS
END DESIGN
"""


def self_test():
    script = os.path.abspath(__file__)
    results = []

    def run(arguments):
        return subprocess.run([sys.executable, script, *arguments], capture_output=True, text=True)

    def expect(name, passed, output):
        results.append(passed)
        print(f"net changes self-test: {name}: {'pass' if passed else 'FAIL'}", flush=True)
        if not passed:
            print(output)

    with tempfile.TemporaryDirectory() as folder:
        before, after, broken = (os.path.join(folder, name) for name in ("before.def", "after.def", "broken.def"))
        with open(before, "w") as handle:
            handle.write(SELF_TEST_BEFORE)
        with open(after, "w") as handle:
            handle.write(SELF_TEST_AFTER)
        with open(broken, "w") as handle:
            handle.write(SELF_TEST_AFTER.replace("( * 3200 )", "( * 3200 ) FOO ( 1 2 3 4 5 )"))

        done = run([before, before])
        expect("a DEF against itself shows no change",
               done.returncode == 0 and "0 nets rerouted" in done.stdout, done.stdout + done.stderr)

        done = run([before, after, "--list"])
        expect("one rerouted signal net, the re-encoded one unchanged",
               done.returncode == 0 and "1 nets rerouted, 1 signal and 0 clock" in done.stdout
               and "rerouted signal moved\n" in done.stdout and " held" not in done.stdout
               and "0 nets with other connections" in done.stdout, done.stdout + done.stderr)

        done = run([before, after, "--check-held"])
        expect("--check-held fails on a rerouted net whose connections are the same",
               done.returncode == 1 and "moved" in done.stdout + done.stderr, done.stdout + done.stderr)

        done = run([before, broken])
        expect("a malformed DEF fails to parse",
               done.returncode == 2 and "broken.def:" in done.stderr, done.stdout + done.stderr)

        with open(broken, "w") as handle:
            handle.write(SELF_TEST_AFTER.replace("END DESIGN\n", ""))
        done = run([before, broken])
        expect("a truncated DEF fails to parse",
               done.returncode == 2 and "ends early" in done.stderr, done.stdout + done.stderr)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


def main():
    parser = argparse.ArgumentParser(description="Compares two DEFs of one design net by net, by the geometry of "
                                                 "their routed wires.")
    parser.add_argument("before", nargs="?")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--lef", help="technology LEF, for the layers of vias that a path continues through")
    parser.add_argument("--list", action="store_true", help="list every changed net and cell")
    parser.add_argument("--clock-nets", action="store_true", help="list the rerouted clock nets")
    parser.add_argument("--check-held", action="store_true",
                        help="exit with 1 if a net whose connections are the same has other wiring")
    parser.add_argument("--expected", help="file of the nets that the change routes, one a line; the others "
                                           "rerouted are counted, and --check-held fails on them")
    parser.add_argument("--self-test", action="store_true", help="run the script's own test on tiny DEFs")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.before or not arguments.after:
        parser.error("two DEFs are needed")
    try:
        result = compare(arguments.before, arguments.after, arguments.lef)
    except ParseError as error:
        print(f"net changes: cannot compare: {error}", file=sys.stderr)
        return 2
    report(result, arguments.list, arguments.clock_nets)
    if arguments.expected:
        try:
            with open(arguments.expected) as handle:
                expected = {line.strip().replace("\\", "") for line in handle if line.strip()}
        except OSError as error:
            print(f"net changes: cannot read {arguments.expected}: {error.strerror}", file=sys.stderr)
            return 2
        outside = [name for name in result["rerouted"] if name.replace("\\", "") not in expected]
        clock = [name for name in outside if name in result["clock"]]
        print(f"net changes: {len(expected)} nets expected, {len(outside)} other nets rerouted "
              f"({len(outside) - len(clock)} signal, {len(clock)} clock)")
        for name in outside:
            print(f"unexpected {'clock' if name in result['clock'] else 'signal'} {name}")
        if arguments.check_held and outside:
            return 1
        return 0
    if arguments.check_held:
        held = [name for name in result["rerouted"] if name not in result["reconnected"]]
        if held:
            print(f"net changes: {len(held)} nets with the same connections have other wiring, first {held[0]}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
